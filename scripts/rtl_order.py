#!/usr/bin/env python3
# RTL file order check

import argparse
import glob
import json
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.M | re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(paths, texts):
    modules = {}
    for path in paths:
        with open(path) as handle:
            texts[path] = strip_comments(handle.read())
        modules[path] = MODULE.findall(texts[path])
    return modules


def main():
    parser = argparse.ArgumentParser(description="Check the RTL list of a design file.")
    parser.add_argument("--design", default="design.json", help="design file (default design.json)")
    parser.add_argument("--print", action="store_true", help="print the dependency order found")
    parser.add_argument("--copies", action="append", metavar="DIR",
                        help="folder of copies that replace released units (default: the design file's folder's rtl)")
    args = parser.parse_args()
    design = args.design
    problems = []

    # Read the released units and the grade's own copies
    # A design file in a grade folder may list copies from that folder's rtl/,
    # each replacing the released file that defines the same module. A copy
    # keeps that file's name, because the patched runs lay it over rtl/.
    texts = {}
    released = read_modules(sorted(glob.glob("rtl/*.v")), texts)
    grade_dir = os.path.normpath(os.path.dirname(design))
    grade_dir = "" if grade_dir == "." else grade_dir
    copy_dirs = args.copies or ([os.path.join(grade_dir, "rtl")] if grade_dir else [])
    copies = read_modules(sorted(p for d in copy_dirs for p in glob.glob(os.path.join(d, "*.v"))), texts)
    released_of = {name: path for path, names in released.items() for name in names}
    replaced = set()
    for path, names in copies.items():
        if not names:
            problems.append(f"rtl_order: {path} defines no module")
        for name in names:
            if name in released_of:
                replaced.add(released_of[name])
                if os.path.basename(path) != os.path.basename(released_of[name]):
                    problems.append(f"rtl_order: {path} defines {name}, so it must be named like {released_of[name]}")
            else:
                problems.append(f"rtl_order: {path} defines {name}, which no rtl/*.v file defines")
    sources = sorted([p for p in released if p not in replaced] + list(copies))

    # Every module once among the listed files
    with open(design) as handle:
        listed = json.load(handle)["files"]
    modules = {**released, **copies}
    defined = {}
    for path in listed:
        for name in modules.get(path, []):
            defined.setdefault(name, []).append(path)
    for name, paths in sorted(defined.items()):
        if len(paths) > 1:
            problems.append(f"rtl_order: {design} lists {len(paths)} files that define {name}: {', '.join(paths)}")
    for name in sorted({n for names in modules.values() for n in names} - set(defined)):
        problems.append(f"rtl_order: {design} lists no file that defines {name}")

    # Find which files each file instantiates
    owner = {name: path for path in sources for name in modules[path]}
    needs = {}
    for path in sources:
        used = {owner[name] for name in INSTANCE.findall(texts[path]) if name in owner}
        needs[path] = sorted(used - {path})

    # Order leaves first, keeping names sorted among equals
    order = []
    placed = set()
    while len(order) < len(sources):
        ready = [p for p in sources if p not in placed and all(n in placed for n in needs[p])]
        if not ready:
            for problem in problems:
                print(problem)
            sys.exit("rtl_order: instantiation loop among " + ", ".join(p for p in sources if p not in placed))
        order.append(ready[0])
        placed.add(ready[0])

    # Compare with the design file
    if args.print:
        print(json.dumps(order, indent=2))
    missing = [p for p in order if p not in listed]
    extra = [p for p in listed if p not in order]
    late = [p for p in listed if p in needs and any(listed.index(n) > listed.index(p)
                                                   for n in needs[p] if n in listed)]
    for path in missing:
        problems.append(f"rtl_order: {design} does not list {path}")
    folders = " or ".join(["rtl/*.v"] + [f"{d}/*.v" for d in copy_dirs])
    for path in extra:
        if path in replaced:
            problems.append(f"rtl_order: {design} lists {path}, which a copy in {' or '.join(copy_dirs)} replaces")
        else:
            problems.append(f"rtl_order: {design} lists {path}, which is no {folders} file")
    for path in late:
        problems.append(f"rtl_order: {design} lists {path} ahead of a file that it instantiates")
    for problem in problems:
        print(problem)
    if problems:
        sys.exit(1)
    print(f"rtl_order: {design} lists all {len(listed)} RTL files in dependency order")


if __name__ == "__main__":
    main()
