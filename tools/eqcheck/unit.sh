#!/usr/bin/env bash
# eqcheck of one unit, synthesized alone, against its RTL, register by register
# usage: tools/eqcheck/unit.sh UNIT NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

unit=$1
netlist=$2
stages=$3
work=$4
here=$(dirname "$(realpath "$0")")
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source=$(python3 -c 'import json, sys; print(next(f for f in json.load(open("design.json"))["files"] if f.endswith("/" + sys.argv[1] + ".sv")))' "$unit")

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# reference
if ! gatesyn ref --top "$unit" --lib "$lib" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  "$PWD/$source" > "$work/ref.log" 2>&1; then
  echo "equiv: gatesyn ref of $unit failed, see $work/ref.log"
  tail -5 "$work/ref.log"
  exit 1
fi

# job
# Registers pair one to one, so every register's next state is a compare
# point of its own. The gates that synthesis inferred stand for enables.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$lib']
mode: strict
golden_x: free
coarse_cells: true
clock: ['clk']
clock_gates: as_enables
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd - > /dev/null
python3 "$here/points.py" "$unit" "$work" "$status" "$here/exceptions.txt"
