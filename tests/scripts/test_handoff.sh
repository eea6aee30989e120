#!/usr/bin/env bash
# The hand-off checks on the base revision's views as made, and on corrupted
# copies of them: each corruption must fail its check with the fault named.
# Needs the views: make handoff BLOCK=lapua_toe (HANDOFF_DIR names another folder).
set -uo pipefail
cd "$(dirname "$0")/../.."

block=lapua_toe
views=${HANDOFF_DIR:-build/$block/handoff}
lef_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=(--lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef"
  --lef "$lef_dir/fakeram_256x128.lef" --lef "$lef_dir/fakeram7_256x256.lef")
jobs_at_once=${HANDOFF_TEST_JOBS:-4}

if [ ! -s "$views/manifest.txt" ]; then
  echo "test_handoff: FAIL: no hand-off views in $views (make handoff BLOCK=$block)"
  exit 1
fi
work=$(mktemp -d "${TMPDIR:-/tmp}/test_handoff.XXXXXX")
trap 'rm -rf "$work"' EXIT

def=$views/layout/$block.def
lef=$views/lef/$block.lef
netlist=$views/netlist/$block.v
routed=$views/netlist/$block.routed.v
ports_sdc=$views/check/func.ports.sdc
chains=$views/scan/$block.scan_chains.txt

# edit IN OUT PYTHON: OUT is IN changed by the Python lines, which see the
# text as t and must leave the new text in t; an edit that changes nothing fails
edit() {
  local in=$1 out=$2 code=$3
  python3 - "$in" "$out" <<EOF || { echo "test_handoff: FAIL: could not make $out"; exit 1; }
import re, sys
t = open(sys.argv[1]).read()
before = t
$code
if t == before:
    sys.exit("the edit changed nothing")
open(sys.argv[2], "w").write(t)
EOF
}

# --- corrupted copies
# LEF: the first signal pin's first shape moved by 0.1 um; every M5
# obstruction gone; the outline a row shorter; VDD without its M8 shapes
edit "$lef" "$work/pin_moved.lef" '
m = re.search(r"^  PIN (?!VDD|VSS)\S+\n.*?^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", t, re.M | re.S)
x0, y0, x1, y1 = m.group(1, 2, 3, 4)
t = t[:m.start(1)] + f"{float(x0) + 0.1:g} {y0} {float(x1) + 0.1:g} {y1}" + t[m.end(4):]'
edit "$lef" "$work/no_m5_obs.lef" '
head, obs = t.split("\n  OBS\n", 1)
obs = re.sub(r"(    LAYER M5 ;\n)(     RECT[^\n]*\n)+", r"\1", obs)
t = head + "\n  OBS\n" + obs'
edit "$lef" "$work/short.lef" '
t = re.sub(r"SIZE (\S+) BY (\S+) ;", lambda m: f"SIZE {m.group(1)} BY {float(m.group(2)) - 0.27:g} ;", t, count=1)'
edit "$lef" "$work/vdd_no_m8.lef" '
m = re.search(r"^  PIN VDD\n.*?^  END VDD\n", t, re.M | re.S)
pin = re.sub(r"(      LAYER M8 ;\n)(        RECT[^\n]*\n)+", r"\1", m.group(0))
t = t[:m.start()] + pin + t[m.end():]'

# pin files: a table row one track higher, a pin missing from the pins DEF,
# an edge named wrongly
pins_table=$views/pins/$block.pins.txt
pins_def=$views/pins/$block.pins.def
edit "$pins_table" "$work/pin_high.txt" '
lines = t.split("\n")
i = next(n for n, line in enumerate(lines) if line and not line.startswith("#"))
w = lines[i].split()
w[5] = f"{float(w[5]) + 0.144:.4f}"; w[7] = f"{float(w[7]) + 0.144:.3f}"; w[9] = f"{float(w[9]) + 0.144:.3f}"
lines[i] = " ".join(w)
t = "\n".join(lines)'
edit "$pins_table" "$work/pin_edge.txt" '
t = re.sub(r"^(\S+ \S+ )west ", r"\1east ", t, count=1, flags=re.M)'
edit "$pins_def" "$work/pin_missing.def" '
entries = re.findall(r"    - .*?\n      ;\n", t, re.S)
t = t.replace(entries[1], "", 1)
t = re.sub(r"^PINS (\d+) ;", lambda m: f"PINS {int(m.group(1)) - 1} ;", t, count=1, flags=re.M)'
edit "$pins_def" "$work/strip_west_moved.def" '
t = re.sub(r"(\+ FIXED \( 0 )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 144), t, count=1)'

# netlists: one instance renamed, two pins of a cell swapped, a tap cell off VSS
edit "$netlist" "$work/renamed.v" '
t = re.sub(r"^( [A-Za-z]\w*_ASAP7_75t_[LS]+ )(\S+)( \()", r"\1\2_renamed\3", t, count=1, flags=re.M)'
edit "$netlist" "$work/swapped.v" '
m = re.search(r"^ (NAND2xp\w+|NAND2x\w+|AND2x\w+) \S+ \(\.A\(([^()]+)\),\s*\.B\(([^()]+)\)", t, re.M)
t = t[:m.start(2)] + m.group(3) + t[m.end(2):m.start(3)] + m.group(2) + t[m.end(3):]'
edit "$routed" "$work/tap_unpowered.v" '
t = re.sub(r"(TAPCELL_ASAP7_75t_L \S+ \(\.VDD\(VDD\),\s*\.VSS\()VSS\)", r"\1VDD)", t, count=1)'

# SPEF: one net left out, one connection renamed, the file cut short
spef=$views/spef/$block.SS.spef
edit "$spef" "$work/net_missing.spef" '
blocks = t.split("\n*D_NET ")
del blocks[len(blocks) // 2]
t = "\n*D_NET ".join(blocks)'
edit "$spef" "$work/conn_changed.spef" '
m = re.search(r"^\*CONN\n\*I (\*\d+):(\w+) ", t[len(t) // 2:], re.M)
at = len(t) // 2 + m.start(2)
t = t[:at] + "Zz" + t[at + len(m.group(2)):]'
edit "$spef" "$work/cut.spef" '
t = t[:len(t) // 2]'

# Liberty: a port missing, an input without its hold arc, an output without
# its early arc; constraints with a driving cell on clk, a port left untimed
liberty=$views/lib/$block.TT.lib
model_sdc=$views/lib/$block.func.TT.sdc
edit "$liberty" "$work/pin_missing.lib" '
m = re.search(r"^    pin\(\"s_axis_tlast\"\) \{\n.*?^    \}\n", t, re.M | re.S)
t = t[:m.start()] + t[m.end():]'
edit "$liberty" "$work/no_hold.lib" '
m = re.search(r"^    pin\(\"s_axis_tvalid\"\) \{\n.*?^    \}\n", t, re.M | re.S)
pin = re.sub(r"      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : hold_rising;.*?\n      \}\n", "", m.group(0), flags=re.S)
t = t[:m.start()] + pin + t[m.end():]'
edit "$liberty" "$work/no_early.lib" '
m = re.search(r"^    pin\(\"s_axis_tready\"\) \{\n.*?^    \}\n", t, re.M | re.S)
pin = re.sub(r"      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n        sdf_cond.*?\n      \}\n", "", m.group(0), flags=re.S)
t = t[:m.start()] + pin + t[m.end():]'
edit "$model_sdc" "$work/clk_driven.sdc" '
line = next(l for l in t.splitlines() if l.startswith("set_driving_cell"))
t = t + re.sub(r"\[get_ports \{[^}]*\}\]", "[get_ports {clk}]", line) + "\n"'
edit "$ports_sdc" "$work/untimed.sdc" '
t = "\n".join(l for l in t.splitlines() if "[get_ports {s_axis_tlast}]" not in l or "_delay" not in l) + "\n"'

# scan chains: two neighbours swapped, a length misstated, a flip-flop in the wrong domain
edit "$chains" "$work/swapped_chain.txt" '
lines = t.split("\n")
rows = [n for n, line in enumerate(lines) if line.startswith("0 ")]
a, b = lines[rows[10]].split(), lines[rows[11]].split()
a[2], b[2] = b[2], a[2]
lines[rows[10]], lines[rows[11]] = " ".join(a), " ".join(b)
t = "\n".join(lines)'
edit "$chains" "$work/length.txt" '
t = re.sub(r"^(# chain 1 domain \S+ length )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 1), t, count=1, flags=re.M)'
edit "$chains" "$work/domain.txt" '
t = re.sub(r"^(0 5 \S+ )clk ", r"\1ring_clk ", t, count=1, flags=re.M)'

# SDC generator inputs: a clock port driven by name, an object list it can't read
edit flow/constraints/lapua_toe.func.sdc "$work/drive_clk.sdc" '
t = t.replace("[all_inputs]", "[get_ports {clk s_axis_tvalid}]", 1)'
edit flow/constraints/lapua_toe.func.sdc "$work/drive_var.sdc" '
t = t.replace("[all_inputs]", "$inputs", 1)'

# manifest: a check report that does not end in PASS
mkdir -p "$work/folder/check"
echo "view" > "$work/folder/view.txt"
printf 'check_x: PASS\n' > "$work/folder/check/good.txt"
printf 'check_y: FAIL: a fault\n' > "$work/folder/check/bad.txt"

# --- cases: NAME STATUS TEXT COMMAND...; run a few at once
names=()
run_case() {
  local name=$1 status=$2 text=$3
  shift 3
  names+=("$name")
  printf '%s\n%s\n' "$status" "$text" > "$work/$name.want"
  ( "$@" > "$work/$name.out" 2>&1; echo $? > "$work/$name.status" ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
    wait -n
  done
}

lef_check() { python3 scripts/check_handoff_lef.py --def "$def" --abstract "$1" "${cells[@]}" --supply-layer M8 --supply-layer M9; }
pins_check() { python3 scripts/check_handoff_pins.py --def "$def" --pins-def "$1" --pins-table "$2"; }
netlist_check() { python3 scripts/check_handoff_netlist.py --def "$def" --netlist "$1" --routed-netlist "$2" "${cells[@]}"; }
spef_check() { python3 scripts/check_handoff_spef.py --spef "$1" --netlist "$netlist"; }
liberty_check() {
  python3 scripts/check_handoff_liberty.py --liberty "$1" --netlist "$netlist" --sdc "$3" --model-sdc "$2" \
    --corner-liberty "$(ls "$lib_dir"/asap7sc7p5t_SEQ_LVT_"$4"_nldm_*.lib)" ${5:+--slower "$5"}
}
scan_check() { python3 scripts/check_handoff_scan.py --chains "$1" --netlist "$netlist" "${cells[@]}"; }

run_case lef_good 0 "check_handoff_lef: PASS" lef_check "$lef"
run_case lef_pin_moved 1 "shapes" lef_check "$work/pin_moved.lef"
run_case lef_no_m5 1 "signal wiring points on M5 outside the obstructions" lef_check "$work/no_m5_obs.lef"
run_case lef_short 1 "differs from the DEF's die" lef_check "$work/short.lef"
run_case lef_vdd_no_m8 1 "supply pin VDD has no shape on M8" lef_check "$work/vdd_no_m8.lef"
run_case lef_missing 1 "No such file" lef_check "$work/none.lef"

run_case pins_good 0 "check_handoff_pins: PASS" pins_check "$pins_def" "$pins_table"
run_case pins_high 1 "pin table:" pins_check "$pins_def" "$work/pin_high.txt"
run_case pins_edge 1 "east" pins_check "$pins_def" "$work/pin_edge.txt"
run_case pins_missing 1 "is missing" pins_check "$work/pin_missing.def" "$pins_table"

run_case netlist_good 0 "check_handoff_netlist: PASS" netlist_check "$netlist" "$routed"
run_case netlist_renamed 1 "netlist: 1 components of the DEF missing" netlist_check "$work/renamed.v" "$routed"
run_case netlist_swapped 1 "unlike the DEF" netlist_check "$work/swapped.v" "$routed"
run_case netlist_tap 1 "supply pins not on a supply port of their kind" netlist_check "$netlist" "$work/tap_unpowered.v"

run_case spef_good 0 "check_handoff_spef: PASS" spef_check "$spef"
run_case spef_net_missing 1 "have no *D_NET" spef_check "$work/net_missing.spef"
run_case spef_conn 1 "*CONN differs from the netlist" spef_check "$work/conn_changed.spef"
run_case spef_cut 1 "has no *END" spef_check "$work/cut.spef"

run_case liberty_good 0 "check_handoff_liberty: PASS" liberty_check "$liberty" "$model_sdc" "$ports_sdc" TT "$views/lib/$block.SS.lib"
run_case liberty_pin 1 "port s_axis_tlast has no pin in the model" liberty_check "$work/pin_missing.lib" "$model_sdc" "$ports_sdc" TT
run_case liberty_hold 1 "input s_axis_tvalid: no hold arc related to clk" liberty_check "$work/no_hold.lib" "$model_sdc" "$ports_sdc" TT
run_case liberty_early 1 "output s_axis_tready: no early clock-to-output arc" liberty_check "$work/no_early.lib" "$model_sdc" "$ports_sdc" TT
run_case liberty_clk_driven 1 "give clock port clk a driving cell" liberty_check "$liberty" "$work/clk_driven.sdc" "$ports_sdc" TT
run_case liberty_untimed 1 "port s_axis_tlast is neither timed against a clock" liberty_check "$liberty" "$model_sdc" "$work/untimed.sdc" TT
run_case liberty_corner 1 "nom_voltage" liberty_check "$liberty" "$model_sdc" "$ports_sdc" SS
run_case liberty_slow_c2q 1 "clock-to-output arcs no faster than" liberty_check "$views/lib/$block.SS.lib" "$views/lib/$block.func.SS.sdc" "$ports_sdc" SS "$liberty"

run_case scan_good 0 "check_handoff_scan: PASS" scan_check "$chains"
run_case scan_swapped 1 "SI comes from" scan_check "$work/swapped_chain.txt"
run_case scan_length 1 "chain 1: length" scan_check "$work/length.txt"
run_case scan_domain 1 "is in domain ring_clk" scan_check "$work/domain.txt"

run_case sdc_good 0 "1 set_driving_cell line(s) now leave out clk ring_clk" \
  python3 scripts/handoff_sdc.py flow/constraints/lapua_toe.func.sdc "$work/model.sdc"
run_case sdc_clock_named 1 "may reach clock port(s) ['clk']" python3 scripts/handoff_sdc.py "$work/drive_clk.sdc" "$work/out1.sdc"
run_case sdc_unreadable 1 "objects the generator can't read" python3 scripts/handoff_sdc.py "$work/drive_var.sdc" "$work/out2.sdc"

run_case manifest_failed_check 1 "check report bad.txt does not end in PASS" \
  python3 scripts/handoff_manifest.py --dir "$work/folder" --block $block --checks "$work/folder/check" \
  --command test --start 2000-01-01T00:00:00Z

# the project's pin comparison on the pin files: a west pin moved in the second
run_case pin_compare_west 1 "west pin moved" python3 scripts/pin_compare.py --north-clearance 1.0 "$pins_def" "$work/strip_west_moved.def"
wait

failures=0
for name in "${names[@]}"; do
  want_status=$(sed -n 1p "$work/$name.want")
  want_text=$(sed -n 2p "$work/$name.want")
  status=$(cat "$work/$name.status" 2>/dev/null || echo none)
  if [ "$status" != "$want_status" ] || ! grep -qF -- "$want_text" "$work/$name.out"; then
    echo "FAIL $name: exit $status, wanted $want_status and '$want_text'"
    sed 's/^/  /' "$work/$name.out" | head -20
    failures=$((failures + 1))
  else
    echo "ok   $name: $(grep -F -m1 -- "$want_text" "$work/$name.out" | cut -c1-150)"
  fi
done
if [ "$((${#names[@]} - failures))" -eq 0 ]; then
  echo "test_handoff: FAIL: no case ran"
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "test_handoff: $failures of ${#names[@]} case(s) failed"
  exit 1
fi
echo "test_handoff: PASS (${#names[@]} cases)"
