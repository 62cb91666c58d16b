#!/bin/sh
# Chain lengths from the tree stage log, as simulation plusargs
set -e
log=$1
netlist=$2
test -r "$log" || { echo "scan chains: no tree stage log $log" >&2; exit 1; }
test -r "$netlist" || { echo "scan chains: no netlist $netlist" >&2; exit 1; }

# The lengths must add up to the netlist's scan flops, so that a flop left
# out of every chain, or a chain logged one flop long, fails.
scan_flops=$(grep -c -E '^ *sg13g2_sdf' "$netlist" || true)
awk -v scan_flops="$scan_flops" '
  /^scan_order: chain [0-9]+ from .*, [0-9]+ flops/ {
    chain = $3
    flops = $0
    sub(/ flops.*/, "", flops)
    sub(/.*, /, "", flops)
    if (chain in length_of) {
      print "scan chains: chain " chain " stitched twice" > "/dev/stderr"
      failed = 1
    }
    length_of[chain] = flops
  }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in length_of) || length_of[chain] < 1) {
        print "scan chains: no length for chain " chain > "/dev/stderr"
        failed = 1
      }
      print "+chain" chain "=" length_of[chain]
      total += length_of[chain]
    }
    if (total != scan_flops) {
      print "scan chains: the chains hold " total " flops, the netlist " scan_flops > "/dev/stderr"
      failed = 1
    }
    exit failed
  }
' "$log"
