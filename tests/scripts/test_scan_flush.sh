#!/usr/bin/env bash
# The scan flush fails on broken chains, a chain count that differs from the
# netlist and missing inputs. SCAN_NETLIST picks the netlist (placed by default).
set -u
cd "$(dirname "$0")/../.."

netlist=${SCAN_NETLIST:-build/lapua_toe/place/lapua_toe.v}
chains=$(dirname "$netlist")/scan_chains.txt
work=build/dft/test_scan_flush
make_flush="make --no-print-directory -f tools/sim.mk -f tests/scan/scan.mk scan-flush"
failures=0

rm -rf "$work" && mkdir -p "$work"
if [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
  echo "FAIL: $netlist or $chains is missing"
  exit 1
fi
cp "$netlist" "$work/netlist.v"
cp "$chains" "$work/scan_chains.txt"

expect_fail() {
  label=$1
  pattern=$2
  shift 2
  if $make_flush "$@" > "$work/$label.log" 2>&1; then
    echo "FAIL: flush passes on $label"
    failures=$((failures + 1))
  elif grep -q -E "$pattern" "$work/$label.log"; then
    echo "ok: flush fails on $label: $(grep -m 1 -E "$pattern" "$work/$label.log")"
  else
    echo "FAIL: flush fails on $label without '$pattern', see $work/$label.log"
    failures=$((failures + 1))
  fi
}

# broken netlist: chain 2 with two links swapped, chain 5 with one scan input rewired
mkdir -p "$work/broken"
cp "$work/scan_chains.txt" "$work/broken/scan_chains.txt"
${PYTHON:-python3} - "$work/netlist.v" "$work/scan_chains.txt" "$work/broken/lapua_toe.v" <<'EOF'
import re
import sys

netlist, chain_file, output = sys.argv[1:]
order = {}
for line in open(chain_file):
    if not line.startswith("#") and line.strip():
        fields = line.split()
        order[(int(fields[0]), int(fields[1]))] = fields[2]

text = open(netlist).read()


def si_span(name):
    start = text.index("\\" + name + " ")
    match = re.compile(r"\.SI\(([^()]*?)\s*\)").search(text, start)
    return match.start(1), match.end(1)


# swapped links: flops 100 and 200 of chain 2 take each other's scan input
first, second = si_span(order[(2, 100)]), si_span(order[(2, 200)])
first_net, second_net = text[first[0]:first[1]], text[second[0]:second[1]]
# rewired input: flop 500 of chain 5 takes the scan input of flop 400
rewired = si_span(order[(5, 500)])
source = si_span(order[(5, 400)])
source_net = text[source[0]:source[1]]

edits = sorted([(first, second_net), (second, first_net), (rewired, source_net)], reverse=True)
for (start, end), net in edits:
    # an escaped name ends at white space, so one always follows the new net
    text = text[:start] + net + " " + text[end:]
open(output, "w").write(text)
print(f"chain 2: {order[(2, 100)]} <-> {order[(2, 200)]}; chain 5: {order[(5, 500)]} SI from {source_net}")
EOF
expect_fail broken_chains "SCAN FLUSH FAIL: 2 of 8" SCAN_NETLIST="$work/broken/lapua_toe.v" SCAN_DIR="$work/broken_run"
for chain in 0 1 3 4 6 7; do
  if ! grep -q -E "^chain $chain: .* scan_out mismatches 0 .* flop mismatches 0$" "$work/broken_chains.log"; then
    echo "FAIL: chain $chain reported broken, only chains 2 and 5 are"
    failures=$((failures + 1))
  fi
done
for chain in 2 5; do
  grep -m 1 -E "^chain $chain: " "$work/broken_chains.log"
  if ! grep -m 1 -E "^FLOP MISMATCH chain $chain position [0-9]+ [^:]+: " "$work/broken_chains.log"; then
    echo "FAIL: no flip-flop of broken chain $chain named"
    failures=$((failures + 1))
  fi
done

# chain file with one chain left out
mkdir -p "$work/seven"
cp "$work/netlist.v" "$work/seven/lapua_toe.v"
awk '$1 != "7"' "$work/scan_chains.txt" > "$work/seven/scan_chains.txt"
expect_fail chain_count "8 scan ports, chain file 7 chains" SCAN_NETLIST="$work/seven/lapua_toe.v" SCAN_DIR="$work/seven_run"

# inversion parity of one chain's last flop flipped in the file
mkdir -p "$work/parity"
cp "$work/netlist.v" "$work/parity/lapua_toe.v"
last=$(awk '$1 == "1"' "$work/scan_chains.txt" | sort -k2,2n | tail -1 | awk '{print $2}')
awk -v last="$last" '$1 == "1" && $2 == last {$6 = 1 - $6} {print}' "$work/scan_chains.txt" > "$work/parity/scan_chains.txt"
expect_fail parity "SCAN FLUSH FAIL: 1 of 8" SCAN_NETLIST="$work/parity/lapua_toe.v" SCAN_DIR="$work/parity_run"
grep -m 1 -E "^chain 1: " "$work/parity.log"

# missing chain file
mkdir -p "$work/missing"
cp "$work/netlist.v" "$work/missing/lapua_toe.v"
expect_fail missing_chains "missing chain file|No such file" SCAN_NETLIST="$work/missing/lapua_toe.v" SCAN_DIR="$work/missing_run"

test "$failures" -eq 0
