#!/bin/sh
# The cell counter passes a small netlist and fails on each bad input
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/cell_count
count="${PYTHON:-python3} scripts/cell_count.py"
failures=0

expect_pass() {
  if ! output=$($count "$@" 2>&1); then
    echo "FAIL: expected success on $*: $output"
    failures=$((failures + 1))
    return
  fi
  echo "$output"
}

expect_fail() {
  pattern=$1
  shift
  if output=$($count "$@" 2>&1); then
    echo "FAIL: expected failure on $*"
    failures=$((failures + 1))
  elif ! echo "$output" | grep -q "$pattern"; then
    echo "FAIL: $* failed without '$pattern': $output"
    failures=$((failures + 1))
  else
    echo "ok: $* fails: $(echo "$output" | tail -1)"
  fi
}

# Good netlist: one flop in rx_in, an SLVT inverter it drives, one buffer
output=$(expect_pass $cases/good.v)
echo "$output"
echo "$output" | grep -q "^logic_cells 2$" || { echo "FAIL: logic_cells of good.v"; failures=$((failures + 1)); }
echo "$output" | grep -q "^  u_rx_pipe.u_rx_in .* 3 *2 *1$" || { echo "FAIL: unit row of good.v"; failures=$((failures + 1)); }
echo "$output" | grep -q "^slvt_share_pct 33.33$" || { echo "FAIL: SLVT share of good.v"; failures=$((failures + 1)); }

# Bad inputs
expect_fail "cannot read" $cases/missing.v
expect_fail "unparsed line" $cases/unparsed_line.v
expect_fail "no cells" $cases/empty.v
expect_fail "SLVT share" --max-slvt 28 $cases/slvt_heavy.v
expect_fail "RVT" $cases/rvt_cell.v

if [ "$failures" -ne 0 ]; then
  echo "test_cell_count: $failures failures"
  exit 1
fi
echo "test_cell_count: passed"
