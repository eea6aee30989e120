#!/usr/bin/env python3
"""Writes the manifest of a block's hand-off folder.

It lists every file of the folder with its SHA-256 and size, the sources it
was made from with theirs, the git commit and state of the work tree, and the
make run (command, start and end). Each check's report in the folder must end
in PASS, or no manifest is written.
"""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.txt"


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
    parser.add_argument("--tool", action="append", default=[], help="a tool and its version, as it gives them")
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
        for tool in args.tool:
            if not tool.strip():
                raise RuntimeError("a tool gave no version")
            lines.append(f"tool {tool.strip()}")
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
