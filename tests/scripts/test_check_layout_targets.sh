#!/usr/bin/env bash
# The layout-target check on a good small case and on bad ones
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/layout_targets
lef_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
failures=0

# run_case DEF CHAINS SETTINGS STATUS TEXT [more options]
run_case() {
  local def=$1 chains=$2 settings=$3 want_status=$4 want_text=$5
  shift 5
  local output status
  output=$(python3 scripts/check_layout_targets.py --def "$cases/$def" --floorplan-def "$cases/floorplan.def" \
    --chains "$cases/$chains" --settings "$cases/$settings" \
    --lef "$lef_dir/asap7_tech_1x_201209.lef" --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$lef_dir/fakeram_256x128.lef" --lef "$lef_dir/fakeram7_256x256.lef" \
    --core-margin 2.16 1.08 1.08 1.08 --halo 2.7 0.54 --min-width 14 \
    --chains-expected 2 --top-layer M7 --target 40 --die 40.5 90.72 "$@" 2>&1)
  status=$?
  if [ "$status" -ne "$want_status" ] || ! grep -qF -- "$want_text" <<< "$output"; then
    echo "FAIL $def $chains $settings $*: exit $status, wanted $want_status and '$want_text'"
    echo "$output" | sed 's/^/  /'
    failures=$((failures + 1))
  else
    echo "ok   $def $chains $settings $*: $(tail -1 <<< "$output")"
  fi
}

run_case good.def chains_good.txt setup.tcl 0 "layout_targets: PASS"
run_case good.def chains_good.txt setup.tcl 0 "layout_targets: PASS" --floor 30
run_case good.def chains_good.txt setup.tcl 1 "below the floor of 48.00%" --floor 48
run_case good.def chains_good.txt setup.tcl 1 "die 40.500 x 90.720 um is not the frozen outline 40.500 x 81.540 um" --die 40.5 81.54
run_case bad_orientation.def chains_good.txt setup.tcl 1 "is not mirrored with its pins facing the channel"
run_case keepout_cell.def chains_good.txt setup.tcl 1 "stray in the keep-out of ram_west"
run_case no_blockage.def chains_good.txt setup.tcl 1 "has no placement blockage"
run_case west_pin_high.def chains_good.txt setup.tcl 1 "above the side pins' top of 83.050 um"
run_case good.def chains_missing.txt setup.tcl 1 "1 chains in the chain file and 2 in the settings, wanted 2"
run_case broken_stitch.def chains_good.txt setup.tcl 1 "chain 0: f1 SI is not fed from the QN of position 0"
run_case mixed_clock.def chains_good.txt setup.tcl 1 "chain 0: f1 is clocked from ring_clk, the chain is on clk"
run_case sync_last.def chains_sync_last.txt setup.tcl 1 "chain 0 ends on the synchronizer first stage u_sync.stage1"
run_case good.def chains_good.txt setup_m8.tcl 1 "design(signal_layers) M2-M8 reaches outside M1 to M7"
run_case good.def no_such_chains.txt setup.tcl 1 "No such file"
# the record of HB delay cells by the repair that placed them
run_case delay_cells.def chains_good.txt setup.tcl 0 "hb_cells 2 in the layout; by repair: hold 2" --hb-record "$cases/hb_hold.txt"
run_case delay_cells.def chains_good.txt setup.tcl 1 "HB cell bo1 (HB1xp67_ASAP7_75t_L) was placed by setup repair (route repair_timing_setup)" --hb-record "$cases/hb_setup.txt"
run_case delay_cells.def chains_good.txt setup.tcl 1 "HB cell bo1 (HB1xp67_ASAP7_75t_L) is not in the record" --hb-record "$cases/hb_missing.txt"
run_case delay_cells.def chains_good.txt setup.tcl 1 "is not 'instance master stage call kind'" --hb-record "$cases/hb_malformed.txt"
run_case good.def chains_good.txt setup.tcl 1 "recorded HB cell bo0" --hb-record "$cases/hb_hold.txt"
run_case delay_cells.def chains_good.txt setup.tcl 1 "No such file" --hb-record "$cases/no_such_record.txt"

if [ "$failures" -ne 0 ]; then
  echo "test_check_layout_targets: $failures case(s) failed"
  exit 1
fi
echo "test_check_layout_targets: PASS"
