#!/usr/bin/env python3
# Hand-off set manifest

import argparse
import hashlib
import os
import subprocess
import sys

# What each file of the set is, by the part of its name after the block's name
DESCRIPTIONS = {
    ".gds": "layout of the block, a copy of the final GDS (the SRAM macros are empty cells)",
    ".lef": "abstract of the block for floorplanning and routing the top",
    ".v": "final netlist, without taps and fillers",
    ".spef": "parasitics of the routed layout, extracted with the ASAP7 platform's rules "
             "(rcx_patterns.rules, the kit's one RC set), for every corner",
    "_ss.lib": "timing model at SS (slow), functional mode",
    "_tt.lib": "timing model at TT (typical), functional mode",
    "_ff.lib": "timing model at FF (fast), functional mode",
    "_func.sdc": "functional mode constraints, stand-alone",
    "_shift.sdc": "scan shift mode constraints, stand-alone",
    "place_slices.tcl": "bit-slice placement script of the lane registers",
    "slice_sites.rpt": "sites that the bit-slice placement gave the lane registers",
    "window_wires.rpt": "sites of the window registers in the routed layout and their routed wire "
                        "to the first stage of their lane",
}


def describe(name):
    for key in sorted(DESCRIPTIONS, key=len, reverse=True):
        if name == key or name.endswith(key):
            return DESCRIPTIONS[key]
    sys.exit(f"handoff manifest: no description for {name}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the files of the hand-off set with their sha256.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit("handoff manifest: cannot read the commit")

    rows = []
    for name in args.files:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff manifest: {path} is missing or empty")
        rows.append((name, describe(name), sha256(path)))
        print(f"handoff manifest: {name} {rows[-1][2][:12]}")

    width = max(len(name) for name, _, _ in rows)
    with open(args.output, "w") as out:
        out.write(f"# {args.title}\n")
        out.write(f"# Commit {commit.stdout.strip()}, layout {os.path.basename(args.layout)} "
                  f"sha256 {sha256(args.layout)}\n\n")
        for name, text, digest in rows:
            out.write(f"{name:<{width}}  {digest}  {text}\n")
    print(f"handoff manifest: {len(rows)} files in {args.output}")


if __name__ == "__main__":
    main()
