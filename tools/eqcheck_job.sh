#!/bin/sh
# Writes an equivalence job: eqcheck_job.sh [--top T] [--clock C].. [--constant NAME=VALUE].. [--no-hints]
#   DIR WALL_S THREADS LIBS..   (DIR/in holds ref.v, ref.v.boxes, ref.findings, netlist.v and stages/)
set -eu
top=lapua_toe
clocks=""
constants=""
hints="hints: ['in/stages']"
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --clock) clocks="$clocks${clocks:+, }'$2'"; shift 2 ;;
    --constant) constants="$constants${constants:+, }${2%%=*}: ${2#*=}"; shift 2 ;;
    --no-hints) hints=""; shift ;;
    --*) echo "eqcheck_job.sh: unknown option $1" >&2; exit 1 ;;
    *) break ;;
  esac
done
if [ $# -lt 4 ]; then
  echo "usage: eqcheck_job.sh [options] DIR WALL_S THREADS LIBS.." >&2
  exit 1
fi
dir=$1
wall=$2
threads=$3
shift 3
if [ -z "$clocks" ]; then
  clocks="'clk', 'ring_clk'"
fi
for file in ref.v ref.v.boxes ref.findings netlist.v; do
  if [ ! -f "$dir/in/$file" ]; then
    echo "eqcheck_job.sh: $dir/in/$file is missing" >&2
    exit 1
  fi
done

# An x in the RTL may take any value where the reference's findings say so
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$dir/in/ref.findings"; then
  golden_x=dont_care
fi

libs=""
for lib in "$@"; do
  libs="$libs${libs:+, }'$lib'"
done

# Several clocks: control_rule off, so glitches and crossings are left to other checks
control_rule=""
case $clocks in
  *,*) control_rule="control_rule: off" ;;
esac

{
  cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
JOB
  if [ -n "$control_rule" ]; then echo "$control_rule"; fi
  # scan held off: the shift path is the scan flush's to check
  if [ -n "$constants" ]; then echo "constants: {$constants}"; fi
  if [ -n "$hints" ]; then echo "$hints"; fi
  cat <<JOB
budget_wall_s: $wall
threads: $threads
report_json: 'eqcheck.json'
JOB
} > "$dir/job.yaml"
echo "job: $dir/job.yaml (golden_x: $golden_x${constants:+, constants: $constants})"
