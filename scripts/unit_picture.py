#!/usr/bin/env python3
"""Placement picture by unit

Generates doc/placement.png from the cell table that flow/picture_cells.tcl
writes from the final DEF, and from the final netlist.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by instance path, longest prefix first
UNITS = [
    ("delay line", 0x4E79A7, ["u_delay_line."]),
    ("pyramid", 0x59A14F, ["u_pyramid_builder.", "u_level1_memory.", "u_level2_memory."]),
    ("window generators", 0xF28E2B, ["u_window_gen."]),
    ("remap lanes", 0xE15759, ["u_remap_engine.lane[", "u_remap_engine.u_curve_select.",
                               "u_remap_engine.e0_", "u_remap_engine.r1_", "u_remap_engine.r2_",
                               "u_remap_engine.r3_"]),
    ("blur and coefficient", 0x9C6BC8, ["u_remap_engine.u_blur_tree.", "u_remap_engine.u_coef_unit.",
                                        "u_remap_engine.b1_", "u_remap_engine.b2_", "u_remap_engine.c_",
                                        "u_coef_store."]),
    ("collapse", 0xE6B800, ["u_collapse."]),
    ("AXI4-Lite and control", 0x3FA6A0, ["u_axil_slave.", "u_ctrl_regs.", "u_curve_table.", "u_frame_ctrl.",
                                         "u_level_scheduler.", "u_axis_rx.", "u_axis_tx.", "u_core_reset.",
                                         "u_axil_reset."]),
]
NEUTRAL = [
    ("clock tree", 0xA8A8A8),
    ("taps and end caps", 0xD4D4D4),
    ("unassigned", 0x202020),
]
PHYSICAL_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                  "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "CORE_ANTENNACELL"}
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}

# Pin families for the edge labels
PORT_FAMILIES = [("s_axis_", "s_axis_*"), ("m_axis_", "m_axis_*"), ("s_axil_", "s_axil_*"), ("scan_", "scan_*")]

WIDTH_PIXELS = 1200
PIN_RUN_GAP = 12.0
INK = 0x202020


def fail(message):
    sys.exit(f"unit picture: FAIL {message}")


def plain_name(name):
    return name.replace("\\", "")


def unit_of(name):
    best = None
    for index, (_, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (index, len(prefix))
    return None if best is None else best[0]


def read_cells(path):
    table = {"masters": {}, "pins": defaultdict(dict), "insts": [], "ports": [], "fillers": None}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu" and len(fields) == 2:
                table["dbu"] = int(fields[1])
            elif kind == "die" and len(fields) == 5:
                table[kind] = db.Box(*map(int, fields[1:]))
            elif kind == "master" and len(fields) == 3:
                table["masters"][fields[1]] = fields[2]
            elif kind == "pin" and len(fields) == 5:
                base = re.sub(r"\[\d+\]$", "", fields[2])
                table["pins"][fields[1]][base] = fields[3]
            elif kind == "inst" and len(fields) == 8:
                table["insts"].append((plain_name(fields[1]), fields[2], db.Box(*map(int, fields[3:7])),
                                       fields[7] == "1"))
            elif kind == "port" and len(fields) == 8:
                table["ports"].append((plain_name(fields[1]), fields[2], fields[3], db.Box(*map(int, fields[4:8]))))
            elif kind == "fillers" and len(fields) == 2:
                table["fillers"] = int(fields[1])
            elif kind == "end" and len(fields) == 1:
                table["end"] = True
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("dbu", "die", "end"):
        if key not in table:
            fail(f"{path} has no '{key}' line, so the table is cut short")
    if table["fillers"] is None or not table["insts"]:
        fail(f"{path} lists no instances or no filler count")
    return table


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:#=]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def read_netlist(path):
    """Return {instance: (cell, [(pin, [net, ...]), ...])} of the flat netlist."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' but read '{token}' near token {position}")
        return token

    def skip_statement():
        while take() != ";":
            pass

    instances = {}
    modules = 0
    while position < len(tokens):
        word = take()
        if word == "module":
            modules += 1
            skip_statement()
        elif word == "endmodule":
            continue
        elif word in DECLARATIONS:
            skip_statement()
        elif word == "assign":
            fail(f"{path} holds an assign statement, which the picture does not follow")
        elif re.match(r"[A-Za-z_]", word):
            name = plain_name(take())
            take("(")
            connections = []
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    fail(f"{path}: instance {name} has a connection by order, '{token}'")
                pin = take()
                take("(")
                nets = []
                depth = 1
                while depth:
                    token = take()
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    elif token.startswith("\\") or re.match(r"[A-Za-z_]", token):
                        net = plain_name(token)
                        if tokens[position] == "[":
                            net += "[" + tokens[position + 1] + "]"
                            position += 3
                        nets.append(net)
                connections.append((pin, nets))
            take(";")
            instances[name] = (word, connections)
        else:
            fail(f"{path}: unexpected '{word}' near token {position}")
    if modules != 1:
        fail(f"{path} holds {modules} modules, but a flat netlist has one")
    return instances


def assign_units(table, netlist):
    """Return the unit index or neutral name of every drawn instance, and the counts."""
    masters = table["masters"]
    category = {}
    named = Counter()
    for name, master, _, clock in table["insts"]:
        kind = masters.get(master)
        if kind is None:
            fail(f"instance {name} has master {master}, which the table does not list")
        if kind in PHYSICAL_TYPES:
            category[name] = "taps and end caps"
            continue
        if kind != "BLOCK" and kind not in LOGIC_TYPES:
            fail(f"instance {name} has master type {kind}, which the picture does not place")
        unit = unit_of(name)
        if unit is None and name.startswith("u_"):
            fail(f"instance {name} lies in a module that no unit names")
        if unit is not None:
            category[name] = unit
            if kind != "BLOCK":
                named[unit] += 1
        elif kind == "BLOCK":
            fail(f"macro {name} lies outside every unit")
        elif clock:
            category[name] = "clock tree"
        else:
            category[name] = None

    # Match the layout against the netlist
    drawn = {name for name, kind in category.items() if kind != "taps and end caps"}
    missing = sorted(drawn - netlist.keys())
    extra = sorted(netlist.keys() - drawn)
    if missing or extra:
        fail(f"the DEF and the netlist differ, instances only in the DEF: {len(missing)} "
             f"(such as {missing[:3]}), only in the netlist: {len(extra)} (such as {extra[:3]})")

    # Connect drivers and loads by net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for name, (cell, connections) in netlist.items():
        directions = table["pins"].get(cell)
        if directions is None:
            fail(f"cell {cell} of {name} has no pin list in the table")
        for pin, nets in connections:
            direction = directions.get(pin)
            if direction is None:
                fail(f"pin {pin} of {name} ({cell}) is not in its master")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net].append(name)
                    outputs[name].append(net)
                elif direction == "INPUT":
                    loads[net].append(name)
                    inputs[name].append(net)
                else:
                    fail(f"pin {pin} of {name} is {direction}, which the picture does not follow")

    # Vote outward from the named cells, one ring a round
    # Every connection to a cell assigned in an earlier round is one vote, and
    # the fan-out breaks a tie, because a gate mostly belongs to the cone it feeds.
    open_cells = [name for name, kind in category.items() if kind is None]
    inferred = Counter()
    rounds = 0
    while open_cells:
        decided = {}
        for name in open_cells:
            fanout = Counter(category[load] for net in outputs[name] for load in loads[net]
                             if isinstance(category[load], int))
            fanin = Counter(category[driver] for net in inputs[name] for driver in drivers[net]
                            if isinstance(category[driver], int))
            votes = fanout + fanin
            if votes:
                decided[name] = max(votes, key=lambda unit: (votes[unit], fanout[unit], -unit))
        if not decided:
            break
        rounds += 1
        for name, unit in decided.items():
            category[name] = unit
            inferred[unit] += 1
        open_cells = [name for name in open_cells if category[name] is None]
        print(f"unit picture: round {rounds} assigned {len(decided)} cells, {len(open_cells)} left")
    for name in open_cells:
        category[name] = "unassigned"
    return category, named, inferred


class Canvas:
    """Shapes of the picture in microns, one layer a colour."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("placement")
        self.layers = {}

    def shapes(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])

    def box(self, key, left, bottom, right, top):
        self.shapes(key).insert(db.DBox(left, bottom, right, top).to_itype(self.layout.dbu))

    def text(self, string, size, x, y, halign="left", valign="bottom", rotate=False, bold=False):
        """Write text of the given font size (um); rotated text reads upwards."""
        for offset in ((0.0, 0.22) if bold else (0.0,)):
            dx, dy = (0.0, offset) if rotate else (offset, 0.0)
            text = db.DText(string, db.DTrans(1 if rotate else 0, False, x + dx, y + dy))
            text.size = size
            text.halign = {"left": 0, "center": 1, "right": 2}[halign]
            text.valign = {"top": 0, "center": 1, "bottom": 2}[valign]
            self.shapes("text").insert(text.to_itype(self.layout.dbu))


def text_length(string, size):
    return 0.82 * size * len(string)


def port_edge(box, die):
    distances = {"west": box.left - die.left, "east": die.right - box.right,
                 "south": box.bottom - die.bottom, "north": die.top - box.top}
    return min(distances, key=distances.get)


def port_family(name):
    for prefix, label in PORT_FAMILIES:
        if name.startswith(prefix):
            return label
    return re.sub(r"\[\d+\]$", "", name)


def pin_labels(entries):
    """Return (start, end, text) for every run of pins of one edge."""
    families = defaultdict(list)
    for along, family in entries:
        families[family].append(along)
    runs = []
    singles = []
    for family, places in families.items():
        places.sort()
        if len(places) == 1 and family not in dict(PORT_FAMILIES).values():
            singles.append((places[0], family))
            continue
        run = [places[0]]
        for place in places[1:]:
            if place - run[-1] > PIN_RUN_GAP:
                runs.append([run[0], run[-1], family, len(run), []])
                run = [place]
            else:
                run.append(place)
        runs.append([run[0], run[-1], family, len(run), []])

    # Name a lone pin inside a run with the run, and the others on their own
    labels = []
    for place, name in sorted(singles):
        host = next((run for run in runs if run[0] - 1.0 <= place <= run[1] + 1.0), None)
        if host is not None:
            host[4].append(name)
        else:
            labels.append((place, place, name))
    for start, end, family, count, names in runs:
        text = f"{family} ({count})" if count > 1 else family
        labels.append((start, end, ", ".join([text] + names)))
    return sorted(labels)


def stack_labels(labels, size, length):
    """Give every label a row, outwards, so that no two labels of a row overlap."""
    placed = []
    for start, end, text in sorted(labels, key=lambda label: len(label[2])):
        width = text_length(text, size)
        middle = min(max((start + end) / 2, width / 2 + 0.5), length - width / 2 - 0.5)
        row = 0
        while any(other_row == row and abs(middle - other_middle) < (width + other_width) / 2 + 2.0
                  for _, _, _, other_middle, other_width, other_row in placed):
            row += 1
        placed.append((start, end, text, middle, width, row))
    return placed


def picture(table, category, named, inferred, output):
    if table["dbu"] != 1000:
        fail(f"the DEF has {table['dbu']} units a micron, and the picture draws in nanometres")
    die = table["die"]
    die_width = die.width() / 1000.0
    die_height = die.height() / 1000.0
    canvas = Canvas()

    # Draw the cells and macros
    macros = []
    for name, master, box, _ in table["insts"]:
        if table["masters"][master] == "BLOCK":
            macros.append((name, master, box))
            canvas.shapes("macro").insert(box)
        else:
            canvas.shapes(category[name]).insert(box)
    canvas.shapes("outline").insert(die)

    # Label every macro along its long side
    for name, master, box in macros:
        length = box.height() / 1000.0 - 6.0
        breadth = box.width() / 1000.0 - 2.0
        leaf = name.split(".")[-1]

        # Take the largest path text that fits with the master name, else drop the name
        for path_size in (2.6, 2.4, 2.2, 2.0, None):
            size = path_size or 2.0
            lines = [""]
            for part in name.split("."):
                candidate = f"{lines[-1]}.{part}" if lines[-1] else part
                if lines[-1] and text_length(candidate, size) > length:
                    lines[-1] += "."
                    lines.append(part)
                else:
                    lines[-1] = candidate
            block = [(leaf, 4.5, True)] + [(line, size, False) for line in lines]
            if path_size is not None:
                block.append((master, size, False))
            if sum(line_size * 1.35 for _, line_size, _ in block) <= breadth:
                break
        cursor = box.center().x / 1000.0 - sum(size * 1.35 for _, size, _ in block) / 2
        for text, size, bold in block:
            cursor += size * 1.35
            canvas.text(text, size, cursor - size * 0.3, box.center().y / 1000.0,
                        halign="center", rotate=True, bold=bold)

    # Mark the pins outside the die
    ports = [(name, box) for name, _, _, box in table["ports"] if name not in ("VDD", "VSS")]
    if not ports:
        fail("the table lists no signal pins")
    tick = 1.8
    by_edge = defaultdict(list)
    for name, box in ports:
        edge = port_edge(box, die)
        centre = box.center()
        if edge in ("west", "east"):
            along = centre.y / 1000.0
            x0 = -tick if edge == "west" else die_width
            canvas.box("port", x0, along - 0.2, x0 + tick, along + 0.2)
        else:
            along = centre.x / 1000.0
            y0 = -tick if edge == "south" else die_height
            canvas.box("port", along - 0.2, y0, along + 0.2, y0 + tick)
        by_edge[edge].append((along, port_family(name)))

    # Label the runs of pins, each with a bar beside its pins
    size = 3.0
    pitch = 4.4
    bar = 0.3
    rows = 0
    for edge, entries in by_edge.items():
        length = die_width if edge in ("north", "south") else die_height
        for start, end, text, middle, width, row in stack_labels(pin_labels(entries), size, length):
            rows = max(rows, row + 1)
            near = tick + 0.7
            far = near + bar + 1.0 + row * pitch
            if edge in ("north", "south"):
                sign = 1 if edge == "north" else -1
                base = die_height if edge == "north" else 0.0
                y_bar = base + sign * near
                canvas.box("ink", start - 0.2, min(y_bar, y_bar + sign * bar), end + 0.2, max(y_bar, y_bar + sign * bar))
                if row:
                    x_leader = min(max(middle, start), end)
                    y_leader = base + sign * (far - 0.8)
                    canvas.box("leader", x_leader - 0.1, min(y_bar, y_leader), x_leader + 0.1, max(y_bar, y_leader))
                canvas.text(text, size, middle, base + sign * far, halign="center",
                            valign="bottom" if edge == "north" else "top", bold=True)
            else:
                sign = 1 if edge == "east" else -1
                base = die_width if edge == "east" else 0.0
                x_bar = base + sign * near
                canvas.box("ink", min(x_bar, x_bar + sign * bar), start - 0.2, max(x_bar, x_bar + sign * bar), end + 0.2)
                if row:
                    y_leader = min(max(middle, start), end)
                    x_leader = base + sign * (far - 0.8)
                    canvas.box("leader", min(x_bar, x_leader), y_leader - 0.1, max(x_bar, x_leader), y_leader + 0.1)
                # Rotated text grows to the left of its baseline
                canvas.text(text, size, base + sign * far + (size * 0.8 if edge == "east" else 0.0), middle,
                            halign="center", valign="bottom", rotate=True, bold=True)

    # Draw the legend beside the die
    counts = Counter(kind for kind in category.values() if isinstance(kind, str))
    left = die_width + 12.0
    right = left + 68.0
    y = die_height - 6.0
    canvas.text("Placement by unit", 4.0, left, y, bold=True)
    y -= 3.0
    legend = [(index, name, named[index] + inferred[index]) for index, (name, _, _) in enumerate(UNITS)]
    legend += [(name, name, counts[name]) for name, _ in NEUTRAL]
    legend += [("macro", "SRAM macros", len(macros)), ("port", "signal pins", len(ports))]
    for key, name, count in legend:
        y -= 5.0
        if key == "port":
            canvas.box(key, left + 1.6, y + 0.2, left + 2.4, y + 3.2)
        else:
            canvas.box(key, left, y, left + 4.0, y + 3.4)
        canvas.text(name, 2.8, left + 6.0, y + 0.3, bold=True)
        canvas.text(f"{count:,}", 2.8, right, y + 0.3, halign="right", bold=True)

    # Note how the cells were assigned
    notes = [
        f"{sum(named.values()):,} cells are named by their",
        f"module and {sum(inferred.values()):,} are assigned",
        "by their connections to those.",
        f"The {table['fillers']:,} fill cells, the",
        "signal routing and the supply",
        "straps are not drawn.",
    ]
    y -= 4.0
    for note in notes:
        y -= 3.6
        canvas.text(note, 2.4, left, y)

    # Draw a scale bar
    y -= 8.0
    canvas.box("ink", left, y, left + 20.0, y + 0.8)
    for tick_x in (left, left + 10.0, left + 20.0):
        canvas.box("ink", tick_x - 0.15, y, tick_x + 0.15, y + 2.0)
    canvas.text("20 um", 2.6, left + 24.0, y - 0.3)

    y = 4.0
    canvas.text("Generated by scripts/unit_picture.py", 2.2, left, y + 3.2)
    canvas.text("from 8_final.def and 8_final.v", 2.2, left, y)

    margin = tick + 2.0 + rows * pitch + size
    render(canvas, db.DBox(-margin, -margin, right + 3.0, die_height + margin), output)


def render(canvas, window, output):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(canvas.layout, False)
    view.clear_layers()

    # Insert the layers from the bottom up, because the last is drawn on top
    styles = [("outline", 0xFFFFFF, 0x909090, 1)]
    styles += [(name, colour, colour, 0) for name, colour in NEUTRAL]
    styles += [(unit, colour, colour, 0) for unit, (_, colour, _) in enumerate(UNITS)]
    styles += [("macro", 0xF2F2F2, 0x404040, 0), ("leader", 0x808080, 0x808080, 0),
               ("port", 0x000000, 0x000000, 0), ("ink", INK, INK, 0), ("text", INK, INK, 0)]
    for key, fill, frame, dither in styles:
        if key not in canvas.layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{canvas.layout.get_info(canvas.layers[key]).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        # A text layer of width 0 leaves out the origin dot of every text
        properties.width = {"macro": 2, "text": 0}.get(key, 1)
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    height = round(WIDTH_PIXELS * window.height() / window.width())
    view.save_image_with_options(output, WIDTH_PIXELS, height, 0, 1, 0, window, False)
    tag_png(output)
    print(f"unit picture: wrote {output}, {WIDTH_PIXELS} x {height} pixels")


def tag_png(path):
    """Add a Software text chunk that names this script to the PNG."""
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    body = b"Software\x00scripts/unit_picture.py"
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as file:
        file.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="table from flow/picture_cells.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--output", required=True, help="PNG to write")
    arguments = parser.parse_args()

    print(f"unit picture: reading {arguments.cells}")
    table = read_cells(arguments.cells)
    print(f"unit picture: {len(table['insts'])} instances, {len(table['ports'])} pin shapes, "
          f"{table['fillers']} fillers left out")
    print(f"unit picture: reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)
    print(f"unit picture: {len(netlist)} netlist instances")

    category, named, inferred = assign_units(table, netlist)
    counts = Counter(kind for kind in category.values() if isinstance(kind, str))
    print(f"{'unit':24s} {'named':>7s} {'inferred':>9s} {'total':>7s}")
    for index, (name, _, _) in enumerate(UNITS):
        print(f"{name:24s} {named[index]:7d} {inferred[index]:9d} {named[index] + inferred[index]:7d}")
    print(f"{'all units':24s} {sum(named.values()):7d} {sum(inferred.values()):9d} "
          f"{sum(named.values()) + sum(inferred.values()):7d}")
    for name, _ in NEUTRAL:
        print(f"{name:24s} {counts[name]:25d}")
    print(f"unit picture: named {sum(named.values())}, inferred {sum(inferred.values())}, "
          f"unassigned {counts['unassigned']}")

    picture(table, category, named, inferred, arguments.output)


if __name__ == "__main__":
    main()
