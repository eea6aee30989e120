#!/bin/sh
# Writes the equivalence job for the synthesized netlist: eqcheck_job.sh DIR WALL_S THREADS LIBS..
set -eu
dir=$1
wall=$2
threads=$3
shift 3

# An x in the RTL may take any value where the reference's findings say so
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$dir/in/ref.findings"; then
  golden_x=dont_care
fi

libs=""
for lib in "$@"; do
  libs="$libs${libs:+, }'$lib'"
done

# Two clocks: control_rule off, so glitches and crossings are left to other checks
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/lapua_toe.v', 'in/ref.v.boxes']
verilog_design1_top: 'lapua_toe'
verilog_design2_top: 'lapua_toe'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
hints: ['in/stages']
budget_wall_s: $wall
threads: $threads
report_json: 'eqcheck.json'
JOB
echo "job: $dir/job.yaml (golden_x: $golden_x)"
