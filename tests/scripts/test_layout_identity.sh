#!/bin/sh
# The layout identity check passes files listed in a manifest and fails on a
# changed file, a missing file, a manifest without the layout and a manifest
# of another block
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check="${PYTHON:-python3} scripts/layout_identity.py"
failures=0

mkdir -p "$work/final"
for extension in odb def gds; do
  echo "layout $extension of case" > "$work/final/case.$extension"
done
{
  echo "# hand-off views of case"
  echo "block case"
  for extension in odb def gds; do
    file="$work/final/case.$extension"
    echo "$(sha256sum "$file" | cut -d' ' -f1) $(wc -c < "$file") layout/case.$extension"
  done
} > "$work/manifest.txt"

expect() {
  want=$1
  pattern=$2
  shift 2
  output=$($check "$@" 2>&1)
  status=$?
  if [ "$want" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL: expected success on $*: $output"; failures=$((failures + 1))
  elif [ "$want" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL: expected failure on $*"; failures=$((failures + 1))
  elif ! echo "$output" | grep -q "$pattern"; then
    echo "FAIL: $* without '$pattern': $output"; failures=$((failures + 1))
  else
    echo "ok: $want: $(echo "$output" | tail -1)"
  fi
}

expect pass "layout_identity: PASS" --manifest "$work/manifest.txt" --layout-dir "$work/final" --block case
expect fail "no manifest of other" --manifest "$work/manifest.txt" --layout-dir "$work/final" --block other
cp -r "$work/final" "$work/changed"
echo "one more line" >> "$work/changed/case.gds"
expect fail "case.gds: sha256" --manifest "$work/manifest.txt" --layout-dir "$work/changed" --block case
cp -r "$work/final" "$work/short"
rm "$work/short/case.odb"
expect fail "No such file" --manifest "$work/manifest.txt" --layout-dir "$work/short" --block case
grep -v "layout/case.def" "$work/manifest.txt" > "$work/no_def.txt"
expect fail "layout/case.def: not in the manifest" --manifest "$work/no_def.txt" --layout-dir "$work/final" --block case
expect fail "No such file" --manifest "$work/missing.txt" --layout-dir "$work/final" --block case

if [ $failures -ne 0 ]; then
  echo "test_layout_identity: $failures case(s) failed"
  exit 1
fi
echo "test_layout_identity: PASS"
