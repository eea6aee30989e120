#!/usr/bin/env bash
# The reset test passes on the RTL and fails on a copy with one reset removed
set -u
cd "$(dirname "$0")/../.."

work=build/dft/test_reset_x
make_reset_x="make --no-print-directory -f tools/sim.mk -f tests/scan/scan.mk reset-x"
failures=0

rm -rf "$work" && mkdir -p "$work"

# clean RTL
if $make_reset_x RESET_X_DIR="$work/clean" > "$work/clean.log" 2>&1; then
  echo "ok: reset test passes on the RTL"
else
  echo "FAIL: reset test fails on the RTL, see $work/clean.log"
  failures=$((failures + 1))
fi

# sweep address without its reset
cp rtl/ctx_mem.sv "$work/ctx_mem.sv"
sed -i "/init_addr <= '0;/d" "$work/ctx_mem.sv"
if cmp -s rtl/ctx_mem.sv "$work/ctx_mem.sv"; then
  echo "FAIL: the sweep address reset was not found in rtl/ctx_mem.sv"
  failures=$((failures + 1))
elif $make_reset_x RESET_X_DIR="$work/no_sweep_reset" RESET_X_REPLACE="rtl/ctx_mem.sv=$work/ctx_mem.sv" \
    > "$work/no_sweep_reset.log" 2>&1; then
  echo "FAIL: reset test passes with the sweep address reset removed"
  failures=$((failures + 1))
elif grep -q "s_axis_tready is x" "$work/no_sweep_reset/sim.log"; then
  echo "ok: reset test fails with the sweep address reset removed ($(grep -m 1 's_axis_tready is x' "$work/no_sweep_reset/sim.log"))"
else
  echo "FAIL: reset test failed without naming s_axis_tready, see $work/no_sweep_reset.log"
  failures=$((failures + 1))
fi

# missing RTL file
if $make_reset_x RESET_X_DIR="$work/missing" RESET_X_REPLACE="rtl/ctx_mem.sv=$work/absent.sv" \
    > "$work/missing.log" 2>&1; then
  echo "FAIL: reset test passes with a missing RTL file"
  failures=$((failures + 1))
else
  echo "ok: reset test fails on a missing RTL file"
fi

test "$failures" -eq 0
