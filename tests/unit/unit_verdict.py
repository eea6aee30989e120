#!/usr/bin/env python3
"""Verdict of the unit bench runs against the list of known misses.

Each run is a bench, its seed, the simulator's exit status and its log. A run
passes when the simulator exited 0, the bench reached its end, and its
"BENCH ERROR" lines are exactly the misses listed for that bench: every line
matches a listed case, and every listed case matches at least one line.
"""

import argparse
import sys
from pathlib import Path

ERROR = "BENCH ERROR"
ABORT = "BENCH ABORT"
VERDICTS = ("BENCH PASS", "BENCH FAIL")


def read_known(path):
    """Known misses: 'BENCH | TEXT | CAUSE' lines, '#' comments and blank lines."""
    known = []
    for number, line in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split(" | ")]
        if len(fields) != 3 or not all(fields):
            raise ValueError(f"{path}:{number}: expected 'BENCH | TEXT | CAUSE', got '{text}'")
        known.append((fields[0], fields[1], fields[2], number))
    return known


def judge(bench, seed, status, log, known):
    """Returns the run's problems and the known misses it showed."""
    problems = []
    shown = []
    if not Path(log).is_file():
        return [f"no log {log}"], shown
    lines = Path(log).read_text(encoding="utf-8", errors="replace").splitlines()
    errors = [line.strip() for line in lines if line.startswith(ERROR)]
    aborts = [line.strip() for line in lines if line.startswith(ABORT)]
    verdicts = [line.strip() for line in lines if line.startswith(VERDICTS)]

    if status != 0:
        problems.append(f"simulator exit {status} (an error, a failed assertion or a crash)")
    if aborts:
        problems.append(aborts[0])
    if not verdicts:
        problems.append("the bench did not reach its end (no BENCH PASS or BENCH FAIL line)")
    elif verdicts[-1] == "BENCH PASS" and errors:
        problems.append("BENCH PASS with BENCH ERROR lines")
    elif verdicts[-1].startswith("BENCH FAIL") and not errors:
        problems.append("BENCH FAIL without a BENCH ERROR line")

    listed = [entry for entry in known if entry[0] == bench]
    for line in errors:
        if not any(entry[1] in line for entry in listed):
            problems.append(f"unlisted failure: {line}")
    for entry in listed:
        count = sum(entry[1] in line for line in errors)
        if count == 0:
            problems.append(f"listed miss '{entry[1]}' (line {entry[3]}) did not fail: it passes now, "
                            "or its case was not reached")
        else:
            shown.append((entry, count))
    return problems, shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--known", required=True, help="list of known misses")
    parser.add_argument("--run", nargs=4, action="append", default=[], metavar=("BENCH", "SEED", "STATUS", "LOG"))
    args = parser.parse_args()

    try:
        known = read_known(args.known)
    except (OSError, ValueError) as error:
        print(f"unit: {error}")
        return 1
    if not args.run:
        print("unit: no run given")
        return 1

    benches = {run[0] for run in args.run}
    failed = 0
    for entry in known:
        if entry[0] not in benches:
            print(f"unit: FAIL: {args.known}:{entry[3]} names {entry[0]}, which was not run")
            failed += 1

    for bench, seed, status, log in args.run:
        if status.isdigit():
            problems, shown = judge(bench, seed, int(status), log, known)
        else:
            problems, shown = [f"not run: {status}"], []
        if problems:
            failed += 1
            print(f"unit: {bench} seed {seed}: FAIL ({log})")
            for problem in problems[:10]:
                print(f"  {problem}")
            if len(problems) > 10:
                print(f"  and {len(problems) - 10} more")
        else:
            note = f", {len(shown)} known misses" if shown else ""
            print(f"unit: {bench} seed {seed}: pass{note}")
        for entry, count in shown:
            print(f"  known miss: {entry[1]} ({count} errors): {entry[2]}")

    if failed:
        print(f"UNIT FAIL: {failed} of {len(args.run)} runs or list entries failed")
        return 1
    print(f"UNIT PASS: {len(args.run)} runs, {len(known)} known misses listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
