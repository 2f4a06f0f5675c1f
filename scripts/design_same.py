#!/usr/bin/env python3
# Design file and RTL equal to a reference design

import argparse
import filecmp
import json
import os
import sys


def fail(message):
    print(f"design same: FAIL {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# Replace a folder prefix in every string of a design file
def mapped(value, source, target):
    if isinstance(value, str):
        return target + value[len(source):] if value.startswith(source) else value
    if isinstance(value, list):
        return [mapped(item, source, target) for item in value]
    if isinstance(value, dict):
        return {key: mapped(item, source, target) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="Check that a design file and its sources equal a reference's.")
    parser.add_argument("--design", required=True, help="design file to check")
    parser.add_argument("--reference", required=True, help="reference design file")
    parser.add_argument("--folder", required=True, help="the design's own source folder")
    parser.add_argument("--reference-folder", required=True, help="the reference's source folder")
    parser.add_argument("--sources", help="read the design's sources from this folder instead (for bad inputs)")
    args = parser.parse_args()

    # Compare the design files with the folders swapped
    design = load(args.design)
    reference = load(args.reference)
    as_reference = mapped(design, args.folder, args.reference_folder)
    if as_reference != reference:
        keys = sorted(key for key in set(as_reference) | set(reference) if as_reference.get(key) != reference.get(key))
        fail(f"{args.design} differs from {args.reference} in {', '.join(keys)}")
    print(f"design same: {args.design} equals {args.reference} with {args.folder} for {args.reference_folder}")

    # Compare each source file byte for byte
    sources = args.sources or args.folder
    files = design["files"] + design["bench"]["files"]
    for folder in design["bench"].get("inc") or []:
        if folder.startswith(args.folder):
            for root, _, names in os.walk(args.reference_folder + folder[len(args.folder):]):
                files += [args.folder + os.path.join(root, name)[len(args.reference_folder):] for name in sorted(names)]
    files = sorted(set(files), key=files.index)
    if not files:
        fail(f"{args.design} lists no files")
    own = 0
    for path in files:
        if not path.startswith(args.folder):
            if not os.path.isfile(path):
                fail(f"no file {path}")
            continue
        copy = sources + path[len(args.folder):]
        original = args.reference_folder + path[len(args.folder):]
        for name in (copy, original):
            if not os.path.isfile(name):
                fail(f"no file {name}")
        if not filecmp.cmp(copy, original, shallow=False):
            fail(f"{copy} differs from {original}")
        own += 1
    if own == 0:
        fail(f"{args.design} takes no file from {args.folder}")
    print(f"design same: {len(files)} files, {own} own copies equal to the reference's byte for byte")
    print("design same: PASS")


if __name__ == "__main__":
    main()
