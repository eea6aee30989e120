#!/usr/bin/env python3
"""Checks that a level's final layout is the one a release's manifest lists.

The manifest is a hand-off manifest (written by scripts/handoff_manifest.py);
its lines 'SHA256 SIZE layout/BLOCK.EXT' name the database, DEF and GDS that
the release handed off. Each of them must be present in the manifest and the
file of the same name in the layout folder must have the same SHA-256 and
size. The manifest's version lines must be readable, in either form: 'tool'
lines (releases 1.0 to 1.2) or 'step NAME key KEY' lines (from release 1.3),
as handoff_manifest.versions() reads them.
"""

import argparse
import hashlib
import os
import re
import sys

from handoff_manifest import versions

EXTENSIONS = ("odb", "def", "gds")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--manifest", required=True, help="a release's hand-off manifest")
    parser.add_argument("--layout-dir", required=True, help="the folder holding BLOCK.odb, .def and .gds")
    parser.add_argument("--block", required=True)
    args = parser.parse_args()

    try:
        with open(args.manifest) as handle:
            text = handle.read()
    except OSError as error:
        print(f"layout_identity: FAIL: {error}")
        return 1
    block = re.search(r"^block (\S+)$", text, re.M)
    if not block or block.group(1) != args.block:
        print(f"layout_identity: FAIL: {args.manifest} is no manifest of {args.block}")
        return 1
    try:
        for kind, name, key in versions(text):
            print(f"manifest: {kind} {name}" + (f" key {key}" if key else ""))
    except ValueError as error:
        print(f"layout_identity: FAIL: {args.manifest}: {error}")
        return 1
    listed = {}
    for sha, size, path in re.findall(r"^([0-9a-f]{64}) (\d+) (layout/\S+)$", text, re.M):
        listed[path] = (sha, int(size))

    faults = []
    for extension in EXTENSIONS:
        key = f"layout/{args.block}.{extension}"
        if key not in listed:
            faults.append(f"{key}: not in the manifest")
            continue
        path = os.path.join(args.layout_dir, f"{args.block}.{extension}")
        try:
            size = os.path.getsize(path)
            digest = sha256(path)
        except OSError as error:
            faults.append(str(error))
            continue
        if (digest, size) != listed[key]:
            faults.append(f"{path}: sha256 {digest[:16]}... size {size}, the release has {listed[key][0][:16]}... "
                          f"size {listed[key][1]}")
        else:
            print(f"identical {path} {digest}")
    for fault in faults:
        print(f"layout_identity: FAIL: {fault}")
    if faults:
        return 1
    print(f"layout_identity: PASS: {args.block} as in {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
