#!/usr/bin/env python3
"""Short excerpt of a whole sign-off run, for runs/signoff/.

Takes the check lines and the verdict as the run printed them, then the
figures and chosen items of its report.json. Fails when the log has no
verdict line or the report lacks a named item, so an excerpt of a broken or
unfinished run can't be written.
"""

import argparse
import json
import re
import sys

ITEMS = [
    ("slack", r"^(setup|hold)/(func|shift)/(SS|TT|FF)$"),
    ("ir", r"^drop/"),
    ("power", r"^total$"),
    ("coverage", r"^(lines|branches)$"),
    ("mutants", r"^(all|control)$"),
    ("drc", r"^deck$"),
    ("clocks", r"^port_skew/func/SS/"),
    ("goals", r"^"),
]


def own_lines(lines, report, name, log):
    """The lines of one run in a log that two runs printed into: its header
    and verdict by name, each check line by the check's time in report.json
    (the nearest before the verdict where both runs print the same line), and
    the figures line just before the verdict."""
    if report.get("name") != name:
        raise SystemExit(f"signoff_excerpt: the report is of {report.get('name')}, not {name}")
    verdict = [i for i, line in enumerate(lines) if re.match(rf"^SIGNOFF \S+ {re.escape(name)}[: ]", line)]
    header = [i for i, line in enumerate(lines) if line.startswith("signoff ") and f": {name} (" in line]
    if len(verdict) != 1 or len(header) != 1:
        raise SystemExit(f"signoff_excerpt: {log} has {len(verdict)} verdicts and {len(header)} headers of {name}")
    end = verdict[0]
    chosen = [header[0]]
    for check, entry in report["checks"].items():
        if entry["status"] == "n/a":
            pattern = rf"^N/A +{re.escape(check)} "
        else:
            pattern = rf"^(PASS|FAIL|OPEN) +{re.escape(check)} .*, {round(entry['seconds'])} s$"
        found = [i for i, line in enumerate(lines[:end]) if re.match(pattern, line)]
        if not found:
            raise SystemExit(f"signoff_excerpt: no line of check {check} of {name} in {log}")
        chosen.append(found[-1])
    figures = [i for i, line in enumerate(lines[:end]) if line.startswith("figures: ")]
    if not figures:
        raise SystemExit(f"signoff_excerpt: no figures line before the verdict of {name} in {log}")
    chosen.append(figures[-1])
    return [lines[i] for i in sorted(chosen)] + [lines[end]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="what signoff run printed")
    parser.add_argument("--report", required=True, help="its report.json")
    parser.add_argument("--title", required=True, help="first comment line: the command and its start")
    parser.add_argument("--layout", required=True, help="second comment line: the layout and commit it read")
    parser.add_argument("--also", action="append", default=[],
                        help="a further check whose items are all printed (frozen, for an ECO level)")
    parser.add_argument("--name", help="the configuration's name, where two runs printed into one log: "
                        "its lines are told apart by each check line's time in report.json")
    args = parser.parse_args()

    with open(args.log) as handle:
        lines = handle.read().splitlines()
    with open(args.report) as handle:
        report = json.load(handle)
    if args.name:
        lines = own_lines(lines, report, args.name, args.log)
    checks = [line for line in lines if re.match(r"^(PASS|FAIL|N/A|OPEN) +\S", line) or line.startswith("signoff ")]
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    figures = [line for line in lines if line.startswith("figures: ")]
    if len(verdicts) != 1 or not checks:
        raise SystemExit(f"signoff_excerpt: {args.log} has {len(verdicts)} verdict lines and {len(checks)} check lines")

    print(f"# Excerpt of the sign-off report: {args.title}")
    print(f"# {args.layout}. Check lines as printed, then chosen items of report.json (scripts/signoff_excerpt.py).")
    print()
    for line in checks + figures + verdicts:
        print(line)
    print()
    for check, pattern in ITEMS + [(check, r"^") for check in args.also]:
        if check not in report["checks"]:
            raise SystemExit(f"signoff_excerpt: no check {check} in {args.report}")
        chosen = [item for item in report["checks"][check]["items"] if re.search(pattern, item["name"])]
        if not chosen:
            raise SystemExit(f"signoff_excerpt: no item of {check} matches {pattern}")
        for item in chosen:
            print(f"    {check}: {item['name']} {item['status']} {item['text']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
