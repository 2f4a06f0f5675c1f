#!/usr/bin/env python3
# Spare module sites

import argparse
import math
import re
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import read_sizes  # noqa: E402

FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0")

# Module mix
# Each module has one tie cell that holds every input of the others low.
# Modules of the control region also carry flops of axil_clk.
MIX = [
    ("flop_clk", "SDFHx1_ASAP7_75t_L", 2),
    ("xor", "XOR2x1_ASAP7_75t_L", 1),
    ("xnor", "XNOR2x1_ASAP7_75t_L", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("nand2", "NAND2x1_ASAP7_75t_L", 3),
    ("nor2", "NOR2x1_ASAP7_75t_L", 3),
    ("buf", "BUFx2_ASAP7_75t_L", 2),
    ("inv_x2", "INVx2_ASAP7_75t_L", 1),
    ("inv", "INVx1_ASAP7_75t_L", 3),
    ("tie", "TIELOx1_ASAP7_75t_L", 1),
]
CONTROL_MIX = [("flop_axil", "SDFHx1_ASAP7_75t_L", 2)]


def read_def(path):
    units = None
    rows = []
    components = []
    declared = None
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                sys.exit(f"spare_sites: cannot read {line.strip()}")
            name, site, x, y, orient, count, step = match.groups()
            rows.append({"x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
        elif line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "components" and line.lstrip().startswith("- "):
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"spare_sites: cannot read component {line.strip()}")
            name, master, status, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y)))
    if units is None or declared is None or declared != len(components) or not rows:
        sys.exit(f"spare_sites: read {len(components)} of {declared} components and {len(rows)} rows, with units {units}")
    return units, rows, components


class Rows:
    """Free sites of every row once the fill is gone."""

    def __init__(self, rows, components, sizes, units):
        self.units = units
        self.rows = rows
        self.height = None
        self.by_y = {}
        self.origin = min(row["y"] for row in rows)
        for index, row in enumerate(rows):
            row["used"] = bytearray(row["count"])
            self.by_y.setdefault(row["y"], []).append(index)
        self.fill_removed = 0
        for name, master, x, y in components:
            if master not in sizes:
                sys.exit(f"spare_sites: no LEF size for {master}")
            if FILL.match(master):
                self.fill_removed += 1
                continue
            width, height = (round(v * units) for v in sizes[master])
            self.mark(x, y, width, height)
        self.height = round(sizes["SDFHx1_ASAP7_75t_L"][1] * units)

    def mark(self, x, y, width, height):
        row_height = 270 * self.units // 1000
        for row_y in range(y - (y - self.origin) % row_height, y + height, row_height):
            for index in self.by_y.get(row_y, ()):
                row = self.rows[index]
                first = max(0, (x - row["x"]) // row["step"])
                last = min(row["count"], -(-(x + width - row["x"]) // row["step"]))
                for site in range(first, last):
                    row["used"][site] = 1

    # Nearest free run of sites for a cell of the given width around a point
    def nearest(self, px, py, width, reach):
        best = None
        for row_y, indices in self.by_y.items():
            dy = abs(row_y + self.height / 2 - py)
            if dy > reach:
                continue
            for index in indices:
                row = self.rows[index]
                sites = -(-width // row["step"])
                used = row["used"]
                low = max(0, (px - reach - width - row["x"]) // row["step"])
                high = min(row["count"], (px + reach + width - row["x"]) // row["step"] + 1)
                if low >= high:
                    continue
                run = 0
                for site in range(low, high + 1):
                    if site < high and not used[site]:
                        run += 1
                        continue
                    if run >= sites:
                        start = site - run
                        lowest = row["x"] + start * row["step"]
                        highest = row["x"] + (site - sites) * row["step"]
                        wanted = px - width / 2
                        x = min(max(wanted, lowest), highest)
                        x = row["x"] + round((x - row["x"]) / row["step"]) * row["step"]
                        dx = abs(x + width / 2 - px)
                        if dx <= reach and (best is None or dx + dy < best[0]):
                            best = (dx + dy, index, x, row_y)
                    run = 0
        return best

    def take(self, index, x, width):
        row = self.rows[index]
        first = (x - row["x"]) // row["step"]
        for site in range(first, first + -(-width // row["step"])):
            row["used"][site] = 1


def main():
    parser = argparse.ArgumentParser(description="Place spare modules in the sites that fill occupies.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--pitch", type=float, default=20.0, help="grid pitch in um")
    parser.add_argument("--control-y", type=float, required=True, help="south edge of the control region in um")
    parser.add_argument("--reach", type=float, default=5.0, help="farthest a cell may stand from its module point, um")
    parser.add_argument("--tcl", required=True, help="Tcl list of the modules and their cells")
    parser.add_argument("--report", required=True, help="report of the sites")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, rows, components = read_def(args.def_file)
    free = Rows(rows, components, sizes, units)
    core_lx = min(r["x"] for r in rows)
    core_ux = max(r["x"] + r["count"] * r["step"] for r in rows)
    core_ly = min(r["y"] for r in rows)
    core_uy = max(r["y"] for r in rows) + free.height
    pitch = round(args.pitch * units)
    control_y = round(args.control_y * units)
    reach = round(args.reach * units)
    print(f"spare_sites: {len(components)} components, {free.fill_removed} fill cells removed, {len(rows)} rows")

    # Grid points
    # The whole core takes a point every pitch both ways. The top row, under
    # the north pins, takes one more halfway between each pair in x.
    points = []
    y = core_ly + pitch // 2
    while y < core_uy:
        x = core_lx + pitch // 2
        while x < core_ux:
            points.append((x, y))
            if y + pitch >= core_uy and x + pitch // 2 < core_ux:
                points.append((x + pitch // 2, y))
            x += pitch
        y += pitch

    # Place each module around its point
    # A point with no free row near it stands on a macro or its halo.
    modules = []
    missing = []
    for px, py in points:
        if free.nearest(px, py, round(sizes["INVx1_ASAP7_75t_L"][0] * units), reach // 2) is None:
            continue
        region = "control" if py >= control_y else "core"
        index = len(modules)
        cells = []
        mix = MIX + (CONTROL_MIX if region == "control" else [])
        wanted = [(kind, master, n) for kind, master, count in mix for n in range(count)]
        wanted.sort(key=lambda item: -sizes[item[1]][0])
        for kind, master, n in wanted:
            width = round(sizes[master][0] * units)
            found = free.nearest(px, py, width, reach)
            if found is None:
                missing.append((index, kind, n))
                continue
            _, row_index, x, row_y = found
            free.take(row_index, x, width)
            cells.append((f"spare_{index}_{kind}_{n}", master, x, row_y, rows[row_index]["orient"], kind))
        modules.append({"index": index, "region": region, "x": px, "y": py, "cells": cells})

    # Distance from each logic cell to its nearest module
    centres = []
    for module in modules:
        if module["cells"]:
            centres.append((sum(c[2] for c in module["cells"]) / len(module["cells"]),
                            sum(c[3] for c in module["cells"]) / len(module["cells"])))
    farthest = (0, "")
    for name, master, x, y in components:
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        gap = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if gap > farthest[0]:
            farthest = (gap, name)

    # Write the list and the report
    with open(args.tcl, "w") as handle:
        handle.write("# Spare modules, written by eco/spare_sites.py from the final DEF\n")
        for module in modules:
            handle.write(f"spare_module {module['index']} {module['region']} {module['x']} {module['y']}\n")
            for name, master, x, y, orient, kind in module["cells"]:
                handle.write(f"spare_cell {module['index']} {name} {master} {x} {y} {orient}\n")
    counts = Counter(c[1] for m in modules for c in m["cells"])
    regions = Counter(m["region"] for m in modules)
    spread = max((max(abs(c[2] - m["x"]) + abs(c[3] - m["y"]) for c in m["cells"]) for m in modules if m["cells"]),
                 default=0)
    lines = [
        f"modules: {len(modules)} ({regions['core']} core, {regions['control']} control), pitch {args.pitch} um, "
        f"control region from y = {args.control_y} um",
        f"cells: {sum(counts.values())}, area "
        f"{sum(sizes[m][0] * sizes[m][1] * n for m, n in counts.items()):.2f} um2",
        f"cells missing: {len(missing)}",
        f"largest distance from a cell to its module point: {spread / units:.2f} um",
        f"largest distance from a logic cell to the nearest module: {farthest[0] / units:.2f} um ({farthest[1]})",
        "",
        "count by type:",
    ]
    lines += [f"  {master:24s} {count}" for master, count in sorted(counts.items())]
    lines += ["", "modules:"]
    for module in modules:
        lost = [f"{kind}_{n}" for index, kind, n in missing if index == module["index"]]
        lines.append(f"  {module['index']:3d} {module['region']:8s} ({module['x'] / units:8.3f}, {module['y'] / units:8.3f}) "
                     f"{len(module['cells'])} cells" + (f", missing {' '.join(lost)}" if lost else ", whole"))
    lines += ["", "cells:"]
    for module in modules:
        for name, master, x, y, orient, kind in module["cells"]:
            lines.append(f"  {name:24s} {master:24s} {x / units:8.3f} {y / units:8.3f} {orient}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:5]:
        print(f"spare_sites: {line}")


if __name__ == "__main__":
    main()
