#!/usr/bin/env python3
# Slice sites on a layout

import argparse
import re
import sys


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    places = {}
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description="Write the slice report with the sites of a final DEF.")
    parser.add_argument("--released", required=True, help="slice report of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    # Look up every register of the report in the DEF
    places = read_components(args.def_file)
    lines = open(args.released).read().splitlines()
    rows = [lines[0]]
    moved = 0
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"slice_sites: cannot read the line '{line}'")
        lane, u, v, register, bit, x, y, name = fields
        if name not in places:
            sys.exit(f"slice_sites: {name} is not in {args.def_file}")
        site_x, site_y = places[name]
        if abs(site_x - float(x)) > 0.0005 or abs(site_y - float(y)) > 0.0005:
            moved += 1
        rows.append(f"{lane:<4} {u:<2} {v:<2} {register:<12} {int(bit):<4d} {site_x:10.3f} {site_y:10.3f}  {name}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"slice_sites: {len(rows) - 1} registers in {args.out}, {moved} away from the released report's sites")


if __name__ == "__main__":
    main()
