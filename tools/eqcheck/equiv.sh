#!/usr/bin/env bash
# eqcheck of a netlist against the RTL of design.json
# usage: tools/eqcheck/equiv.sh NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

netlist=$1
stages=$2
work=$3

# kit views, slow corner; the pads come from pads.v beside this script
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
pads=$(dirname "$(realpath "$0")")/pads.v
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
)
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
for macro in "${macros[@]}"; do
  [ -n "$macro" ] || continue
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
clocks=$(python3 -c 'import json; print(", ".join("'"'"'%s'"'"'" % c["port"] for c in json.load(open("design.json"))["clocks"]))')

# eqcheck refuses a path through a link and inputs in its own folder, so
# the work folder is resolved and the inputs go one folder below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
# Bond pads and supply pads carry no signal, and eqcheck would take them
# for boxes without a partner, so their instances are left out of the copy.
# The synthesis stages get the same cut and the pad models at their end,
# since eqcheck leaves out every stage that holds an undefined pad.
cp "$pads" "$work/in/pads.v"
mkdir -p "$work/in/stages"
cp "$stages"/*.lec "$stages"/*.txt "$work/in/stages/"
python3 - "$pads" "$netlist" "$work/in" "$stages"/*.v <<'STRIP'
import os, re, sys
pads_file, netlist, folder, *stages = sys.argv[1:]
pads = open(pads_file).read()
def cut(path):
    return re.sub(r"^\s*(bondpad_\w+|sg13g2_IOPad(IO)?V(dd|ss))\s+[^;]*;\n", "", open(path).read(), flags=re.M)
open(os.path.join(folder, "net.v"), "w").write(cut(netlist))
for stage in stages:
    open(os.path.join(folder, "stages", os.path.basename(stage)), "w").write(cut(stage) + pads)
STRIP

# reference
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
if ! gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  "$work/in/pads.v" "${sources[@]/#/$PWD/}" > "$work/ref.log" 2>&1; then
  echo "equiv: gatesyn ref failed, see $work/ref.log"
  tail -5 "$work/ref.log"
  exit 1
fi

# An x, an undriven net or a full or parallel case in the reference may
# take any value that serves (the default arms of unique case statements),
# otherwise the netlist has to agree whatever it holds.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv: golden_x dont_care, for these reference findings:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -10
fi

# Pad fillers, corners, fill and decap cells have no logic and
# no Liberty view, so eqcheck drops them.
physical=$(grep -ohE '^\s+(sg13g2_Filler[0-9]+|sg13g2_Corner|sg13g2_fill_[0-9]+|sg13g2_decap_[0-9]+)\s' "$work/in/net.v" \
  | tr -d ' ' | sort -u | sed "s/.*/'&'/" | paste -sd, - || true)

# job
# Every clock of design.json is listed. They are asynchronous, so
# control_rule is off and crossings and glitches are left to sign-off. scan_en and scan_mode are held low
# because the chains exist only in the netlist and share the result pads.
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks}]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
ignored_cells: [${physical}]
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 with every compare point proved passes; points.py names
# the points left open.
here=$(dirname "$(realpath "$0")")
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd - > /dev/null
python3 "$here/points.py" chip "$work" "$status" "$here/exceptions.txt"
