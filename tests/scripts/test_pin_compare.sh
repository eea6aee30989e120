#!/usr/bin/env bash
# The pin comparison on a good pair of outlines and on bad ones
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/pin_compare
failures=0

# run_case BASE STRIP STATUS TEXT [options, default a clearance of 1.0 um]
run_case() {
  local base=$1 strip=$2 want_status=$3 want_text=$4
  shift 4
  local options=("$@")
  [ ${#options[@]} -eq 0 ] && options=(--north-clearance 1.0)
  local output status
  output=$(python3 scripts/pin_compare.py "${options[@]}" "$cases/$base" "$cases/$strip" 2>&1)
  status=$?
  if [ "$status" -ne "$want_status" ] || ! grep -q -- "$want_text" <<< "$output"; then
    echo "FAIL $strip: exit $status, wanted $want_status and '$want_text'"
    echo "$output" | sed 's/^/  /'
    failures=$((failures + 1))
  else
    echo "ok   $strip: $(tail -1 <<< "$output")"
  fi
}

run_case base.def strip_good.def 0 "north_edge_shift_um 3.240"
run_case base.def strip_west_moved.def 1 "west_in: west pin moved"
run_case base.def strip_north_swapped.def 1 "north pins changed order"
run_case base.def strip_north_left_behind.def 1 "north_a: north pin off the strip revision's north edge"
# a west pin 0.85 um below the strip's north edge, unmoved
run_case base_west_high.def strip_west_high.def 1 "west_in: west pin within 1.0 um of the strip revision's north edge"
run_case base_west_high.def strip_west_high.def 0 "pin_compare: PASS" --north-clearance 0.8
run_case base.def strip_good.def 2 "one of --north-clearance" --
run_case base.def strip_good.def 2 "one of --north-clearance" --north-clearance 1.0 --same-outline
# an ECO level against its released level: same die, every pin kept
run_case base.def base.def 0 "pins_changed 0" --same-outline
run_case base.def eco_south_moved.def 1 "south_clk: pin changed" --same-outline
run_case base.def eco_pin_layer.def 1 "east_out: pin changed" --same-outline
run_case base.def strip_good.def 1 "the die changed" --same-outline
run_case base.def missing.def 1 "No such file"

if [ "$failures" -ne 0 ]; then
  echo "test_pin_compare: $failures case(s) failed"
  exit 1
fi
echo "test_pin_compare: PASS"
