#!/usr/bin/env python3
"""Writes the manifest of a block's hand-off folder.

It lists every file of the folder with its SHA-256 and size, the sources it
was made from with theirs, the git commit and state of the work tree, and the
make run (command, start and end), and each step of the run with its version
key. Each check's report in the folder must end in PASS, or no manifest is
written.

Version lines. From release 1.3 a manifest names each step and its version
key, 'step NAME key KEY' (for example 'step views key layout-0.25.0-a6fef608b6be');
tools/README.rst (Version keys) maps each key to its tool and says how the
key is made from the tool's version. The manifests of releases 1.0 to 1.2
name the tools instead, 'tool VERSION LINE' as each tool printed it; they stay
as written, and versions() reads both forms.
"""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

MANIFEST = "manifest.txt"
STEP_NAME = re.compile(r"[a-z][a-z0-9_]*\Z")
# ROLE-VERSION: the role of the tool, then its version's words joined by '-'
VERSION_KEY = re.compile(r"[a-z][a-z0-9]*-[0-9][0-9A-Za-z.+_]*(-[0-9A-Za-z.+_]+)*\Z")
# an old tool line holds a version number among its words
OLD_VERSION = re.compile(r"[0-9]+(\.[0-9]+)+")


def step_line(name, key):
    """The manifest line of a step and its version key; ValueError if either is malformed."""
    if not STEP_NAME.match(name):
        raise ValueError(f"step name '{name}' is not lower-case letters, digits and '_'")
    if not VERSION_KEY.match(key):
        raise ValueError(f"version key '{key}' of step {name} is not ROLE-VERSION (such as layout-0.25.0-a6fef608b6be)")
    return f"step {name} key {key}"


def versions(text):
    """The version lines of a manifest, checked: a list of ('step', NAME, KEY) or
    ('tool', VERSION LINE, None). A malformed line, tool and step lines in one
    manifest, a step named twice, or no version line at all is a ValueError."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0] not in ("tool", "step"):
            continue
        if words[0] == "step":
            if len(words) != 4 or words[2] != "key":
                raise ValueError(f"line {number}: '{line}' is not 'step NAME key KEY'")
            try:
                step_line(words[1], words[3])
            except ValueError as error:
                raise ValueError(f"line {number}: {error}") from None
            if any(kind == "step" and name == words[1] for kind, name, _key in found):
                raise ValueError(f"line {number}: step {words[1]} is named twice")
            found.append(("step", words[1], words[3]))
        else:
            if len(words) < 2 or not any(OLD_VERSION.fullmatch(word) for word in words[1:]):
                raise ValueError(f"line {number}: '{line}' names no version")
            found.append(("tool", " ".join(words[1:]), None))
    kinds = {kind for kind, _name, _key in found}
    if not found:
        raise ValueError("no step or tool line")
    if len(kinds) > 1:
        raise ValueError("both step and tool lines")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--block", required=True)
    parser.add_argument("--command", required=True, help="the make command that made the folder")
    parser.add_argument("--start", required=True, help="when the run started (UTC, ISO 8601)")
    parser.add_argument("--source", action="append", default=[], help="a file the views were made from")
    parser.add_argument("--checks", required=True, help="folder of the check reports, inside --dir")
    parser.add_argument("--step", action="append", default=[],
                        help="NAME=KEY: a step of the run and its version key (tools/README.rst, Version keys)")
    args = parser.parse_args()

    try:
        reports = sorted(name for name in os.listdir(args.checks) if name.endswith(".txt"))
        if not reports:
            raise RuntimeError(f"no check reports in {args.checks}")
        results = []
        for name in reports:
            with open(os.path.join(args.checks, name)) as handle:
                lines = [line.strip() for line in handle if line.strip()]
            last = lines[-1] if lines else ""
            if not last.endswith("PASS"):
                raise RuntimeError(f"check report {name} does not end in PASS: {last[:80]}")
            results.append((name, last))
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        files = []
        for root, _dirs, names in os.walk(args.dir):
            for name in names:
                path = os.path.join(root, name)
                relative = os.path.relpath(path, args.dir)
                if relative == MANIFEST:
                    continue
                files.append((relative, path))
        if not files:
            raise RuntimeError(f"{args.dir} is empty")
        lines = [
            f"# hand-off views of {args.block}; written by scripts/handoff_manifest.py, do not edit",
            f"block {args.block}",
            f"commit {commit}",
            f"work_tree {'clean' if not changed else f'{len(changed)} paths differ from the commit'}",
        ]
        lines += [f"work_tree_change {line}" for line in changed]
        lines += [
            f"command {args.command}",
            f"started {args.start}",
            f"finished {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}",
        ]
        if not args.step:
            raise RuntimeError("no step with its version key")
        for step in args.step:
            name, _, key = step.partition("=")
            try:
                lines.append(step_line(name, key))
            except ValueError as error:
                raise RuntimeError(str(error)) from None
        try:
            versions("\n".join(lines))
        except ValueError as error:
            raise RuntimeError(str(error)) from None
        for source in args.source:
            lines.append(f"source {sha256(source)} {os.path.getsize(source)} {source}")
        for name, last in results:
            lines.append(f"check {name} {last}")
        lines.append("# sha256 bytes file (relative to this folder)")
        for relative, path in sorted(files):
            lines.append(f"{sha256(path)} {os.path.getsize(path)} {relative}")
    except (OSError, RuntimeError) as error:
        print(f"handoff_manifest: FAIL: {error}")
        return 1
    with open(os.path.join(args.dir, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files, {len(results)} checks passed, commit {commit[:12]}"
          f"{'' if not changed else ' (work tree differs)'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
