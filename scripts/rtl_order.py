#!/usr/bin/env python3
# RTL file order check

import glob
import json
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.M | re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    sources = sorted(glob.glob("rtl/*.v"))
    defined = {}
    texts = {}
    for path in sources:
        with open(path) as handle:
            texts[path] = strip_comments(handle.read())
        for name in MODULE.findall(texts[path]):
            defined[name] = path

    # Find which files each file instantiates
    needs = {}
    for path, text in texts.items():
        used = {defined[name] for name in INSTANCE.findall(text) if name in defined}
        needs[path] = sorted(used - {path})

    # Order leaves first, keeping names sorted among equals
    order = []
    placed = set()
    while len(order) < len(sources):
        ready = [p for p in sources if p not in placed and all(n in placed for n in needs[p])]
        if not ready:
            sys.exit("rtl_order: instantiation loop among " + ", ".join(p for p in sources if p not in placed))
        order.append(ready[0])
        placed.add(ready[0])

    # Compare with design.json
    with open("design.json") as handle:
        listed = json.load(handle)["files"]
    if "--print" in sys.argv:
        print(json.dumps(order, indent=2))
    missing = [p for p in order if p not in listed]
    extra = [p for p in listed if p not in order]
    late = [p for p in listed if p in needs and any(listed.index(n) > listed.index(p)
                                                   for n in needs[p] if n in listed)]
    for path in missing:
        print(f"rtl_order: design.json does not list {path}")
    for path in extra:
        print(f"rtl_order: design.json lists {path}, which is no rtl/*.v file")
    for path in late:
        print(f"rtl_order: design.json lists {path} ahead of a file that it instantiates")
    if missing or extra or late:
        sys.exit(1)
    print(f"rtl_order: design.json lists all {len(listed)} RTL files in dependency order")


if __name__ == "__main__":
    main()
