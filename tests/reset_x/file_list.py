#!/usr/bin/env python3
"""Write a simulator file list: the design's RTL, with copies standing in for some files, then extra files."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("extra", nargs="*")
    args = parser.parse_args()

    files = json.loads(Path(args.design).read_text())["files"]
    for pair in args.replace:
        original, _, copy = pair.partition("=")
        if original not in files or not copy:
            sys.exit(f"file_list: {original} is no design file, or no copy given")
        files[files.index(original)] = copy

    for name in files + args.extra:
        if not Path(name).is_file():
            sys.exit(f"file_list: missing {name}")
        print(name)


if __name__ == "__main__":
    main()
