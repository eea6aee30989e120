#!/usr/bin/env bash
# The connectivity check passes a buffered, resized, scan-swapped copy and
# fails on a moved load, a missing cell and a missing file; an ECO's
# rewiring passes only through the ECO's own cells
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/netlist_connectivity
status=0

expect() {
  local want=$1
  shift
  if python3 scripts/netlist_connectivity.py "$@" > /dev/null 2>&1; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "test_netlist_connectivity: expected $want, got $got: $*"
    status=1
  fi
}

expect pass $cases/reference.v $cases/buffered.v
expect fail $cases/reference.v $cases/moved_load.v
expect fail $cases/reference.v $cases/missing_cell.v
expect fail $cases/reference.v $cases/no_such_file.v
# an ECO: a load rewired to an ECO cell passes only with the ECO's prefix;
# the same rewiring by a cell of another name fails, and an ECO that rewires
# nothing fails
expect fail $cases/reference.v $cases/eco_rewired.v
expect pass $cases/reference.v $cases/eco_rewired.v --eco-prefix eco_gap_
expect fail $cases/reference.v $cases/eco_not_eco_cell.v --eco-prefix eco_gap_
expect fail $cases/reference.v $cases/buffered.v --eco-prefix eco_gap_

[ $status -eq 0 ] && echo "test_netlist_connectivity: PASS"
exit $status
