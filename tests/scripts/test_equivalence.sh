#!/usr/bin/env bash
# Both equivalence jobs on a small design pass its netlist and fail on one gate
# changed or no netlist; the placed one also on scan left free or a tapped signal
set -u
cd "$(dirname "$0")/../.."

rtl=tests/cases/equivalence/equivalence_case.sv
top=equivalence_case
# the checker needs a resolved folder, with no symbolic link on the way
work=${EQ_TEST_DIR:-$(mkdir -p build && cd build && pwd -P)/test_equivalence}
wall=300
failures=0
make_job=(make --no-print-directory EQ_TOP=$top EQ_RTL=$rtl "EQ_CLOCKS=clk ring_clk" EQ_WALL_S=$wall)

rm -rf "$work" && mkdir -p "$work"
if ! make --no-print-directory equivalence-case-netlist EQ_CASE_OUT="$work/synth" > "$work/synth.log" 2>&1; then
  echo "FAIL: the small design did not synthesize, see $work/synth.log"
  exit 1
fi
netlist=$work/synth/$top.v

# synth_job LABEL NETLIST: the synthesized netlist's job; place_job LABEL NETLIST: the placed one's
synth_job() {
  "${make_job[@]}" -o "$2" synth-equivalence SYNTH_NETLIST="$2" SYNTH_DIR="$work/synth" EQ_DIR="$work/$1" > "$work/$1.log" 2>&1
}
place_job() {
  "${make_job[@]}" place-equivalence PLACE_EQ_NETLIST="$2" PLACE_EQ_STAGES="$work/synth/stages" PLACE_EQ_DIR="$work/$1" \
    $place_options > "$work/$1.log" 2>&1
}
place_options=""

expect_pass() {
  local job=$1 label=$2 file=$3
  if $job "$label" "$file" && grep -q "^equivalence PASS" "$work/$label.log"; then
    echo "ok: $label passes: $(grep -m 1 '^equivalence PASS' "$work/$label.log")"
  else
    echo "FAIL: $label does not pass, see $work/$label.log"
    failures=$((failures + 1))
  fi
}

expect_fail() {
  local job=$1 label=$2 file=$3 pattern=$4
  if $job "$label" "$file"; then
    echo "FAIL: $label passes"
    failures=$((failures + 1))
  elif grep -q -E "$pattern" "$work/$label.log"; then
    echo "ok: $label fails: $(grep -m 1 -E "$pattern" "$work/$label.log")"
  else
    echo "FAIL: $label fails without '$pattern', see $work/$label.log"
    failures=$((failures + 1))
  fi
}

# one_gate_changed IN OUT: the first OR2 becomes an AND2, with the same pins
one_gate_changed() {
  sed '0,/^\( *\)OR2x2_ASAP7_75t_L /s//\1AND2x2_ASAP7_75t_L /' "$1" > "$2"
  if cmp -s "$1" "$2"; then
    echo "FAIL: no OR2 cell to change in $1"
    failures=$((failures + 1))
  fi
}

# synthesized netlist
expect_pass synth_job synth_good "$netlist"
one_gate_changed "$netlist" "$work/synth_gate.v"
expect_fail synth_job synth_gate "$work/synth_gate.v" "^equivalence FAIL: .*: not equal \(exit 1\)"
expect_fail synth_job synth_missing "$work/absent.v" "^equivalence FAIL: .* is missing"

# A placed-like copy: flip-flops swapped to their scan twins and stitched into
# two chains whose ends drive scan_out, and tap cells with no pins added
${PYTHON:-python3} - "$netlist" "$work/placed.v" "$work/placed_tap_signal.v" <<'EOF'
import re
import sys

source, placed, tap_signal = sys.argv[1:]
text = open(source).read()
flop = re.compile(r"DFFHQNx1_ASAP7_75t_L (\S+)\s+\((.*?)\n\s*\);", re.S)
chains = {0: [], 1: []}


def swap(match):
    name, pins = match.groups()
    chain = 1 if "ring_count" in name else 0
    qn = re.search(r"\.QN\(([^()]*)\)", pins).group(1).strip()
    previous = chains[chain][-1] if chains[chain] else f"scan_in[{chain}]"
    chains[chain].append(qn)
    return f"SDFHx1_ASAP7_75t_L {name} ({pins},\n    .SE(scan_en),\n    .SI({previous})\n  );"


text, count = flop.subn(swap, text)
assert count == 14, count
for chain, nets in chains.items():
    text, count = re.subn(r"(\.Y\(scan_out\[%d\]\),\s*\.A\()[^()]*\)" % chain, r"\g<1>%s)" % nets[-1], text)
    assert count == 1, (chain, count)
taps = "".join(f"  TAPCELL_ASAP7_75t_L TAP_{i} ();\n" for i in range(4))
text = text.replace("\nendmodule", "\n" + taps + "endmodule", 1)
open(placed, "w").write(text)
open(tap_signal, "w").write(text.replace("TAP_3 ();", "TAP_3 (.A(load));", 1))
print(f"placed copy: 14 flip-flops on 2 chains, 4 taps")
EOF

# placed netlist
expect_pass place_job place_good "$work/placed.v"
if ! grep -q "physical-only dropped: TAPCELL_ASAP7_75t_L 4" "$work/place_good.log"; then
  echo "FAIL: place_good did not drop the four taps"
  failures=$((failures + 1))
fi
one_gate_changed "$work/placed.v" "$work/placed_gate.v"
expect_fail place_job place_gate "$work/placed_gate.v" "^equivalence FAIL: .*: not equal \(exit 1\)"
expect_fail place_job place_tap_signal "$work/placed_tap_signal.v" "physical-only cell TAP_3 .* has signal load"
expect_fail place_job place_missing "$work/absent.v" "^equivalence FAIL: .* is missing"

# the job sees the scan logic: without scan_en held, or with the scan outputs
# compared against the RTL's zeros, the good copy is not equal
place_options="SCAN_ENABLE_PORT="
expect_fail place_job place_scan_free "$work/placed.v" "^equivalence FAIL: .*: not equal \(exit 1\)"
place_options="SCAN_OUTPUT_PORTS="
expect_fail place_job place_scan_out "$work/placed.v" "^equivalence FAIL: .*: not equal \(exit 1\)"
place_options=""

if [ "$failures" -eq 0 ]; then
  echo "test_equivalence: PASS"
else
  echo "test_equivalence: $failures failed"
fi
test "$failures" -eq 0
