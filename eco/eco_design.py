#!/usr/bin/env python3
"""Generator: writes the ECO's design description from the project's.

Every path of design.json under rtl/, tb/ or model/ is pointed to the patched
copy under the given source folder, which must hold it. Files that the
patches add under rtl/ join the design's file list ahead of the top module's
file; a new bench or model file that is not an include is refused, since its
place in the compile order can't be guessed.
"""

import argparse
import json
import os
import sys

sys.dont_write_bytecode = True

COPIED = ("rtl", "tb", "model")


def copied(path):
    return path in COPIED or path.startswith(tuple(folder + "/" for folder in COPIED))


def redirect(value, source):
    if isinstance(value, str):
        return f"{source}/{value}" if copied(value) else value
    if isinstance(value, list):
        return [redirect(item, source) for item in value]
    if isinstance(value, dict):
        return {key: redirect(item, source) for key, item in value.items()}
    return value


def files_under(root):
    found = set()
    for folder in COPIED:
        for directory, _, names in os.walk(os.path.join(root, folder)):
            for name in names:
                found.add(os.path.relpath(os.path.join(directory, name), root))
    return found


def paths_of(value):
    if isinstance(value, str):
        return [value]
    if isinstance(value, list):
        return [path for item in value for path in paths_of(item)]
    if isinstance(value, dict):
        return [path for item in value.values() for path in paths_of(item)]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("--source", required=True, help="folder of the patched copies, relative to the project's root")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    source = arguments.source.rstrip("/")
    with open(arguments.design, encoding="utf-8") as handle:
        design = json.load(handle)
    if not design.get("files"):
        print(f"eco_design: {arguments.design} lists no files", file=sys.stderr)
        return 1

    new_rtl = []
    for path in sorted(files_under(source) - files_under(".")):
        if path.startswith("rtl/") and path.endswith(".sv"):
            new_rtl.append(path)
        elif not path.endswith(".svh"):
            print(f"eco_design: the patches add {path}; only RTL files and includes can be placed", file=sys.stderr)
            return 1

    # new modules ahead of the top, which instantiates them
    files = design["files"]
    design["files"] = files[:-1] + [path for path in new_rtl if path not in files] + files[-1:]

    result = redirect(design, source)
    for path in paths_of(result):
        if path.startswith(source + "/") and not os.path.exists(path):
            print(f"eco_design: {path} is missing from the patched copy", file=sys.stderr)
            return 1
    with open(arguments.output, "w", encoding="utf-8") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
