#!/usr/bin/env bash
# The HB census (flow/lib/hb_census.tcl) on a good record and on bad ones,
# and its attribution of a sized cell and of an unnamed cell in a hold call
set -uo pipefail
cd "$(dirname "$0")/../.."
: "${FLOW_HOME:?FLOW_HOME is not set}"
cases=tests/cases/layout_targets
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# run_case NAME STATUS TEXT [VAR=VALUE...]
run_case() {
  local name=$1 want_status=$2 want_text=$3
  shift 3
  local output status
  output=$(env "$@" laypnr -threads 1 -no_splash -exit tests/hb_census/census_case.tcl 2>&1)
  status=$?
  if [ "$status" -ne "$want_status" ] || ! grep -qF -- "$want_text" <<< "$output"; then
    echo "FAIL $name: exit $status, wanted $want_status and '$want_text'"
    echo "$output" | tail -n 5 | sed 's/^/  /'
    failures=$((failures + 1))
  else
    echo "ok   $name: $(grep -F -- "$want_text" <<< "$output" | head -1)"
  fi
}

run_case good 0 "census: loaded 2 cells" CASE=load RECORD=$cases/hb_hold.txt
run_case missing 1 "1 HB cells unrecorded" CASE=load RECORD=$cases/hb_missing.txt
run_case malformed 1 "is not 'instance master stage call kind'" CASE=load RECORD=$cases/hb_malformed.txt
run_case no_file 1 "no record" CASE=load RECORD=$work/none.txt
run_case repair 0 "census: saved 4 cells" CASE=repair OUT=$work
# the saved record: bi0 sized by the setup call, rebuffer9 unresolved
record=$work/final/hb_cells.txt
for want in "bi0 HB1xp67_ASAP7_75t_L route repair_timing_setup/sized setup" \
            "rebuffer9 HB1xp67_ASAP7_75t_L route repair_timing_hold unresolved"; do
  if grep -qxF -- "$want" "$record" 2>/dev/null; then
    echo "ok   record: $want"
  else
    echo "FAIL record: no line '$want' in $record"
    failures=$((failures + 1))
  fi
done
# the layout target check fails on both
lef_dir=$FLOW_HOME/platforms/asap7/lef
if python3 scripts/check_layout_targets.py --def $cases/delay_cells.def --floorplan-def $cases/floorplan.def \
    --chains $cases/chains_good.txt --settings $cases/setup.tcl \
    --lef $lef_dir/asap7_tech_1x_201209.lef --lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    --lef $lef_dir/fakeram_256x128.lef --lef $lef_dir/fakeram7_256x256.lef \
    --core-margin 2.16 1.08 1.08 1.08 --halo 2.7 0.54 --min-width 14 \
    --chains-expected 2 --top-layer M7 --target 40 --die 40.5 90.72 --hb-record "$record" > $work/targets.txt 2>&1; then
  echo "FAIL targets: passed a record with a setup and an unresolved cell"
  failures=$((failures + 1))
else
  echo "ok   targets: $(grep -c 'layout_targets: FAIL' $work/targets.txt) faults"
fi

if [ "$failures" -ne 0 ]; then
  echo "test_hb_census: $failures case(s) failed"
  exit 1
fi
echo "test_hb_census: PASS"
