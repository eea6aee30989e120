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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="what signoff run printed")
    parser.add_argument("--report", required=True, help="its report.json")
    parser.add_argument("--title", required=True, help="first comment line: the command and its start")
    parser.add_argument("--layout", required=True, help="second comment line: the layout and commit it read")
    parser.add_argument("--also", action="append", default=[],
                        help="a further check whose items are all printed (frozen, for an ECO level)")
    args = parser.parse_args()

    with open(args.log) as handle:
        lines = handle.read().splitlines()
    checks = [line for line in lines if re.match(r"^(PASS|FAIL|N/A|OPEN) +\S", line) or line.startswith("signoff ")]
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    figures = [line for line in lines if line.startswith("figures: ")]
    if len(verdicts) != 1 or not checks:
        raise SystemExit(f"signoff_excerpt: {args.log} has {len(verdicts)} verdict lines and {len(checks)} check lines")
    with open(args.report) as handle:
        report = json.load(handle)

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
