#!/bin/sh
# Latest stage database of the flow's current run
results=$1
placed=$results/3_place.odb
test -r "$placed" || { echo "layout: no placed database $placed" >&2; exit 1; }

# A later stage counts only if it was written after the placement it
# continues; an older file is left from a previous run.
latest=$placed
for db in "$results/4_cts.odb" $(ls "$results"/5_*.odb 2>/dev/null | sort) "$results/6_final.odb"; do
  if [ -r "$db" ] && ! [ "$placed" -nt "$db" ]; then
    latest=$db
  fi
done
echo "$latest"
