#!/usr/bin/env bash
# The utilization check on a good floorplan and on bad ones
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/utilization
lef_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
failures=0

# run_case DEF STATUS TEXT [limit options, default a target of 40% less 1.0 point]
run_case() {
  local def=$1 want_status=$2 want_text=$3
  shift 3
  local limits=("$@")
  [ ${#limits[@]} -eq 0 ] && limits=(--target 40 --tolerance 1.0)
  local output status
  output=$(python3 scripts/utilization.py --def "$cases/$def" \
    --lef "$lef_dir/asap7_tech_1x_201209.lef" --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$lef_dir/fakeram_256x128.lef" \
    --core-margin 2.16 1.08 1.08 1.08 --halo 2.7 0.54 --min-width 14 "${limits[@]}" 2>&1)
  status=$?
  if [ "$status" -ne "$want_status" ] || ! grep -q -- "$want_text" <<< "$output"; then
    echo "FAIL $def: exit $status, wanted $want_status and '$want_text'"
    echo "$output" | sed 's/^/  /'
    failures=$((failures + 1))
  else
    echo "ok   $def: $(grep -E 'utilization(_pct|: FAIL)' <<< "$output" | head -1)"
  fi
}

# 90 cells of 0.452 um2 in 10 rows of 38.34 um: 39.3%
run_case good.def 0 "utilization_pct 39.30"
run_case over_target.def 1 "outside 39.00 to 40.00%"
run_case good.def 0 "utilization: PASS" --floor 39
run_case good.def 1 "utilization 39.30% below the floor of 48.00%" --floor 48
run_case over_target.def 0 "utilization: PASS" --floor 39.3
run_case row_in_channel.def 1 "row at (17.800, 40.000) 2.160 um lies outside the placeable area"
run_case unplaced_macro.def 1 "macro ram_east is not placed"
run_case no_components.def 1 "no COMPONENTS section"

if [ "$failures" -ne 0 ]; then
  echo "test_utilization: $failures case(s) failed"
  exit 1
fi
echo "test_utilization: PASS"
