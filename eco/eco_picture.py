#!/usr/bin/env python3
# ECO picture over the released layout

import argparse
import re
import struct
import sys
import zlib

WIDTH_PIXELS = 1000
BACKGROUND = (255, 255, 255)
RELEASED = (205, 205, 205)
MACRO = (160, 160, 160)
ADDED = (214, 39, 40)
SPARE = (255, 160, 40)
REROUTED = (31, 119, 180)
INK = (32, 32, 32)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"END {name}", start)]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    cells = {}
    for statement in section(text, "COMPONENTS").split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    for statement in section(text, "NETS").split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            routed = statement.find("+ ROUTED")
            nets[match.group(1)] = statement[routed:] if routed >= 0 else ""
    return units, die, cells, nets


def wire_segments(routing, units):
    segments = []
    for part in re.split(r"\bNEW\b|\+ ROUTED", routing):
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            points.append((px, py))
        segments.extend(zip(points, points[1:]))
    return segments


class Canvas:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.scale = WIDTH_PIXELS / (x1 - self.x0)
        self.width = WIDTH_PIXELS
        self.height = int(round((y1 - self.y0) * self.scale))
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def box(self, lx, ly, ux, uy, color, grow=0):
        left = max(0, int((lx - self.x0) * self.scale) - grow)
        right = min(self.width - 1, max(left, int((ux - self.x0) * self.scale)) + grow)
        top = max(0, self.height - 1 - int((uy - self.y0) * self.scale) - grow)
        bottom = min(self.height - 1, max(top, self.height - 1 - int((ly - self.y0) * self.scale)) + grow)
        row = bytes(color) * (right - left + 1)
        for py in range(top, bottom + 1):
            start = (py * self.width + left) * 3
            self.pixels[start:start + len(row)] = row

    def line(self, a, b, color):
        (ax, ay), (bx, by) = a, b
        self.box(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by), color)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw an ECO's cells and rerouted nets over the released layout.")
    parser.add_argument("--released", required=True, help="released final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cell sizes")
    parser.add_argument("--used", help="file of the spare cells that the ECO uses, one a line, drawn as its cells")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, released_cells, released_nets = read_def(args.released)
    _, eco_die, cells, nets = read_def(args.def_file)
    if eco_die != die:
        sys.exit(f"eco picture: FAIL the ECO's die {eco_die} is not the released {die}")

    # Sort the cells and nets
    used = set(open(args.used).read().split()) if args.used else set()
    spares = [name for name in cells if name.startswith("spare_") and name not in used
              and not cells[name][0].startswith("TIE")]
    added = [name for name in cells if name not in released_cells and not cells[name][0].startswith("FILLER")
             and not name.startswith("spare_")] + sorted(used)
    rerouted = [name for name in nets if nets[name] != released_nets.get(name)]
    missing = [cells[name][0] for name in cells if cells[name][0] not in sizes]
    if missing:
        sys.exit(f"eco picture: FAIL no LEF size for {missing[0]}")

    # Draw the released cells, then the rerouted wires, then the new cells
    canvas = Canvas(die)
    for name, (master, x, y, orient) in cells.items():
        if master.startswith("FILLER") or name in added or name in used or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        canvas.box(x, y, x + width, y + height, MACRO if master.startswith("fakeram") else RELEASED)
    for name in spares:
        master, x, y, orient = cells[name]
        width, height = sizes[master]
        canvas.box(x, y, x + width, y + height, SPARE, grow=1)
    for name in rerouted:
        for a, b in wire_segments(nets[name], units):
            canvas.line(a, b, REROUTED)
    for name in added:
        master, x, y, orient = cells[name]
        width, height = sizes[master]
        canvas.box(x, y, x + width, y + height, ADDED, grow=2)
    canvas.box(die[0], die[1], die[2], die[1], INK)
    canvas.box(die[0], die[3], die[2], die[3], INK)
    canvas.box(die[0], die[1], die[0], die[3], INK)
    canvas.box(die[2], die[1], die[2], die[3], INK)
    canvas.write(args.out)
    print(f"eco picture: {len(added)} added or used cells in red, {len(spares)} other spare cells in orange and "
          f"{len(rerouted)} rerouted nets in blue over {len(released_cells)} released instances, "
          f"{canvas.width} x {canvas.height} pixels in {args.out}")


if __name__ == "__main__":
    main()
