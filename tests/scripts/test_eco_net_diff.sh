#!/bin/sh
# The net comparison of a start layout and its ECO layout on a small pair of
# DEF files (one net the same, one with a jog moved at the same length, one
# with a patch on the other side of its via, one new net), and its failures on
# bad inputs: no NETS section, an unparsable line, a count that disagrees, a
# malformed point, an unknown via, a pin of an unknown cell, a stage report
# without its counts and a missing file
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check="${PYTHON:-python3} scripts/eco_net_diff.py"
failures=0

cat > "$work/cells.lef" <<'EOF'
VERSION 5.8 ;
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -9 -9 9 9 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -9 -9 9 9 ;
END VIA23
MACRO INV
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INV
END LIBRARY
EOF

# head COMPONENT_COUNT: the DEF up to the components
head_part() {
  cat <<EOF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - VIA23_wide + VIARULE M3_M2 + CUTSIZE 18 18 + LAYERS M2 V2 M3 + CUTSPACING 18 18 + ENCLOSURE 0 0 2 0 + ROWCOL 1 2 ;
END VIAS
COMPONENTS $1 ;
    - u1 INV + PLACED ( 1000 1000 ) N ;
    - u2 INV + PLACED ( 5000 1000 ) N ;
    - u3 INV + PLACED ( 9000 1000 ) N ;
EOF
}

tail_part() {
  cat <<'EOF'
PINS 1 ;
    - in + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -10 ) ( 10 10 )
        + PLACED ( 0 1100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M2 36 ( 100 0 ) ( 100 20000 ) VIA12 ;
END SPECIALNETS
EOF
}

net_a='    - a ( PIN in ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 1100 ) ( 1000 * )
      NEW M1 ( 1000 1100 ) VIA12 ;'

{
  head_part 3
  echo "END COMPONENTS"
  tail_part
  cat <<EOF
NETS 3 ;
$net_a
    - b ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1100 ) ( 3000 * )
      NEW M3 ( 3000 1100 ) ( * 1300 )
      NEW M2 ( 3000 1300 ) ( 5000 * )
      NEW M2 ( 3000 1100 ) VIA23
      NEW M2 ( 3000 1300 ) VIA23_wide ;
    - c ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 5100 1100 ) ( 9000 * )
      NEW M2 ( 9000 1100 ) RECT ( 5 -9 23 9 ) ;
END NETS
END DESIGN
EOF
} > "$work/start.def"

# the ECO layout: cell u4 and net d added; b's jog 0.4 um east, the same
# length; c's patch on the other side of its point
{
  head_part 4
  echo "    - u4 INV + PLACED ( 3200 1500 ) N ;"
  echo "END COMPONENTS"
  tail_part
  cat <<EOF
NETS 4 ;
$net_a
    - b ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1100 ) ( 3400 * )
      NEW M3 ( 3400 1100 ) ( * 1300 )
      NEW M2 ( 3400 1300 ) ( 5000 * )
      NEW M2 ( 3400 1100 ) VIA23
      NEW M2 ( 3400 1300 ) VIA23_wide ;
    - c ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 5100 1100 ) ( 9000 * )
      NEW M2 ( 9000 1100 ) RECT ( -23 -9 -5 9 ) ;
    - d ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 3500 1200 ) ( 9100 * ) ;
END NETS
END DESIGN
EOF
} > "$work/final.def"

printf 'cells_added 1\nnets_touched 1\nnets_new 1\nnets_rerouted 1\n' > "$work/stage.txt"
printf 'cells_added 1\nnets_new 1\n' > "$work/stage_short.txt"

expect() {
  want=$1
  pattern=$2
  shift 2
  output=$($check --lef "$work/cells.lef" "$@" 2>&1)
  status=$?
  if [ "$want" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL: expected success on $*: $output"; failures=$((failures + 1))
  elif [ "$want" = fail ] && [ $status -ne 1 ]; then
    echo "FAIL: expected exit 1 on $*, got $status: $output"; failures=$((failures + 1))
  elif ! printf '%s\n' "$output" | grep -q -- "$pattern"; then
    echo "FAIL: $* without '$pattern': $output"; failures=$((failures + 1))
  else
    echo "ok: $want: $pattern"
  fi
}

# the good pair
summary="$work/summary.txt"
$check --lef "$work/cells.lef" "$work/start.def" "$work/final.def" --stage-report "$work/stage.txt" \
  --list "$work/list.tsv" > "$summary" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "FAIL: good pair, exit $status:"; cat "$summary"; failures=$((failures + 1))
fi
for line in "new 1" "removed 0" "changed 2" "identical 1" "special_identical 1" "changed_geometry 1" \
    "changed_patches 1" "changed_same_length_and_shapes 2" "new_and_changed 3" \
    "changed_minus_stage_rerouted 1" "new_and_changed_minus_stage 1"; do
  if grep -qx "$line" "$summary"; then
    echo "ok: pass: $line"
  else
    echo "FAIL: good pair without '$line'"; cat "$summary"; failures=$((failures + 1))
  fi
done
if grep -P -q '^changed\tb\tu1/Y \(INV\)\tgeometry\t4100\t5\t4100\t5\t5\t5\tM2,M3\t1\.100 1\.100 5\.000 1\.300\tu4 0\.200\td on M3 0\.500\td on M3 0\.100$' "$work/list.tsv" \
    && grep -P -q '^new\td\tu3/Y \(INV\)\t' "$work/list.tsv" \
    && grep -P -q '^changed\tc\tu2/Y \(INV\)\tpatches\t' "$work/list.tsv" \
    && ! grep -P -q '^[a-z]+\ta\t' "$work/list.tsv"; then
  echo "ok: pass: list of nets b, c and d"
else
  echo "FAIL: list:"; cat "$work/list.tsv"; failures=$((failures + 1))
fi

# bad inputs
sed '/^NETS/,/^END NETS/d' "$work/final.def" > "$work/no_nets.def"
expect fail "no NETS section" "$work/start.def" "$work/no_nets.def"

sed 's/^      NEW M3 ( 3400 1100 ) ( \* 1300 )$/&\n      this line means nothing/' "$work/final.def" > "$work/garbage.def"
expect fail "garbage.def:[0-9]*: net b: 'line' is neither a keyword nor a via" "$work/start.def" "$work/garbage.def"

# one stray word after a point reads as a via, which no file defines
sed 's/^      NEW M3 ( 3400 1100 ) ( \* 1300 )$/&\n      nothing/' "$work/final.def" > "$work/word.def"
expect fail "vias defined neither in its VIAS nor in the LEF files: nothing" "$work/start.def" "$work/word.def"

sed 's/+ USE SIGNAL$/+ USE SIGNAL + WIDTH 3/' "$work/final.def" > "$work/keyword.def"
expect fail "unknown keyword '+ WIDTH'" "$work/start.def" "$work/keyword.def"

sed 's/^NETS 4 ;/NETS 5 ;/' "$work/final.def" > "$work/count.def"
expect fail "NETS says 5, read 4" "$work/start.def" "$work/count.def"

sed 's/( 3400 1100 ) ( \* 1300 )/( 3400 11x0 ) ( * 1300 )/' "$work/final.def" > "$work/point.def"
expect fail "point not understood" "$work/start.def" "$work/point.def"

sed 's/VIA23_wide ;/VIA99 ;/' "$work/final.def" > "$work/via.def"
expect fail "vias defined neither in its VIAS nor in the LEF files: VIA99" "$work/start.def" "$work/via.def"

sed 's/( u3 Y ) ( u4 A )/( u3 Y ) ( u9 A )/' "$work/final.def" > "$work/cell.def"
expect fail "net pin u9/A: no such component" "$work/start.def" "$work/cell.def"

sed 's/+ ROUTED M1 18 + SHAPE FOLLOWPIN/+ ROUTED M1 wide + SHAPE FOLLOWPIN/' "$work/final.def" > "$work/special.def"
expect fail "special net VDD: layer and width expected" "$work/start.def" "$work/special.def"

expect fail "no nets_rerouted" "$work/start.def" "$work/final.def" --stage-report "$work/stage_short.txt"
expect fail "No such file" "$work/start.def" "$work/missing.def"

# the same layout against itself: nothing differs
expect pass "eco_net_diff: 0 nets differ" "$work/start.def" "$work/start.def"

if [ "$failures" -ne 0 ]; then
  echo "test_eco_net_diff: $failures case(s) failed"
  exit 1
fi
echo "test_eco_net_diff: PASS"
