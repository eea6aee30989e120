#!/bin/sh
# The layout identity check passes files listed in a manifest and fails on a
# changed file, a missing file, a manifest without the layout and a manifest
# of another block. It reads both forms of version lines, the released
# manifests' tool lines and the step lines that the manifest writer makes
# now, and fails on a malformed one.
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
# manifest VERSION-LINES: a manifest of the case with these version lines
manifest() {
  echo "# hand-off views of case"
  echo "block case"
  printf '%s' "$1"
  for extension in odb def gds; do
    file="$work/final/case.$extension"
    echo "$(sha256sum "$file" | cut -d' ' -f1) $(wc -c < "$file") layout/case.$extension"
  done
}
steps="step views key layout-1.2.3-0123abcd
step checks key python-3.11.7
"
manifest "$steps" > "$work/manifest.txt"
# the version lines of a released manifest, as written
released=runs/release-1.2/lapua_toe.manifest.txt
tools=$(grep '^tool ' "$released")
if [ -z "$tools" ]; then
  echo "test_layout_identity: FAIL: no tool lines in $released"
  exit 1
fi
manifest "$tools
" > "$work/released_form.txt"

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

# both forms of version lines, and malformed ones
expect pass "manifest: step views key layout-1.2.3-0123abcd" --manifest "$work/manifest.txt" --layout-dir "$work/final" --block case
expect pass "layout_identity: PASS" --manifest "$work/released_form.txt" --layout-dir "$work/final" --block case
version_case() {
  pattern=$1
  manifest "$2
" > "$work/version_case.txt"
  expect fail "$pattern" --manifest "$work/version_case.txt" --layout-dir "$work/final" --block case
}
version_case "is not 'step NAME key KEY'" "step views layout-1.2.3-0123abcd"
version_case "is not 'step NAME key KEY'" "step views key layout 1.2.3"
version_case "is not ROLE-VERSION" "step views key 1.2.3-0123abcd"
version_case "is not ROLE-VERSION" "step views key layout-"
version_case "step name 'Views'" "step Views key layout-1.2.3-0123abcd"
version_case "step views is named twice" "$steps""step views key layout-1.2.4"
version_case "names no version" "tool"
version_case "names no version" "tool layouttool source=0123abcd"
version_case "both step and tool lines" "$steps$tools"
manifest "" > "$work/no_versions.txt"
expect fail "no step or tool line" --manifest "$work/no_versions.txt" --layout-dir "$work/final" --block case

# the manifest writer: step lines that the check reads back, and no manifest
# from a malformed key or without a step
mkdir -p "$work/handoff/check"
cp -r "$work/final" "$work/handoff/layout"
echo "check_case: PASS" > "$work/handoff/check/case.txt"
write() {
  ${PYTHON:-python3} scripts/handoff_manifest.py --dir "$work/handoff" --block case --checks "$work/handoff/check" \
    --command test --start 2000-01-01T00:00:00Z "$@"
}
if ! output=$(write --step views=layout-1.2.3-0123abcd --step checks=python-3.11.7 2>&1); then
  echo "FAIL: the manifest writer: $output"; failures=$((failures + 1))
elif ! grep -qx "step views key layout-1.2.3-0123abcd" "$work/handoff/manifest.txt" \
    || grep -q "^tool " "$work/handoff/manifest.txt"; then
  echo "FAIL: the written manifest has no step line or has a tool line"; failures=$((failures + 1))
else
  echo "ok: writer: $(grep '^step ' "$work/handoff/manifest.txt" | tr '\n' ' ')"
  expect pass "layout_identity: PASS" --manifest "$work/handoff/manifest.txt" --layout-dir "$work/handoff/layout" --block case
fi
write_fails() {
  pattern=$1
  shift
  rm -f "$work/handoff/manifest.txt"
  output=$(write "$@" 2>&1)
  status=$?
  if [ $status -eq 0 ] || [ -e "$work/handoff/manifest.txt" ]; then
    echo "FAIL: the writer made a manifest with $*"; failures=$((failures + 1))
  elif ! echo "$output" | grep -q "$pattern"; then
    echo "FAIL: the writer with $* without '$pattern': $output"; failures=$((failures + 1))
  else
    echo "ok: writer fails: $(echo "$output" | tail -1)"
  fi
}
write_fails "is not ROLE-VERSION" --step "views=layout-/bin/sh:-1:-layouttool:-not-found"
write_fails "is not ROLE-VERSION" --step views
write_fails "no step with its version key"
write_fails "step views is named twice" --step views=layout-1.2.3 --step views=layout-1.2.4

if [ $failures -ne 0 ]; then
  echo "test_layout_identity: $failures case(s) failed"
  exit 1
fi
echo "test_layout_identity: PASS"
