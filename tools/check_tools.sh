#!/bin/sh
# The installed tools that the checks call, with the versions in README.rst.
# No registry serves them, so a missing one stops the run here.
set -u
status=0

check() {
  tool=$1
  want=$2
  shift 2
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "check_tools: $tool is not installed"
    status=1
    return
  fi
  got=$("$tool" "$@" 2>&1 | head -1)
  case $got in
    *"$want"*) echo "check_tools: $tool $want" ;;
    *) echo "check_tools: $tool reports '$got', README.rst lists $want" ;;
  esac
}

check gatesyn 0.19.0 --version
check laypnr 0.25.0 --version
check poppy 2026-12-14 --version
check eqcheck 0.14.0 --version
check verilator "Verilator 5" --version
check signoff signoff --version
exit $status
