#!/usr/bin/env python3
# Test inputs of the held-net ECO route: pick nets, strip their wiring, swap sinks

import argparse
import glob
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
import held_route  # noqa: E402

LOW_VIAS = {"VIA12", "VIA23", "VIA34", "VIA45"}
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5"}


def candidates(design, min_y, min_pins, max_pins):
    """Signal nets of instance pins alone, wired on M5 and below, every shape above min_y."""
    found = []
    for entry in design.nets:
        pins = entry.connections()
        properties = entry.properties()
        if not entry.wiring or not min_pins <= len(pins) <= max_pins:
            continue
        if any(inst == "PIN" for inst, _ in pins) or properties != ["+", "USE", "SIGNAL"]:
            continue
        shapes = entry.shapes()
        if any(shape[0] == "W" and shape[1] not in LOW_LAYERS for shape in shapes):
            continue
        if any(shape[0] == "V" and shape[1] not in LOW_VIAS for shape in shapes):
            continue
        low = min(shape[3] if shape[0] == "W" else shape[4] for shape in shapes)
        if low > min_y:
            found.append(entry)
    return found


def spread(items, count):
    if len(items) < count:
        raise held_route.DefError("only %d candidates for %d nets" % (len(items), count))
    step = len(items) / count
    return [items[int(index * step)] for index in range(count)]


def pick(args, design):
    found = candidates(design, args.min_y, args.min_pins, args.max_pins)
    chosen = spread(found, args.count)
    with open(args.out, "w") as file:
        for entry in chosen:
            file.write(entry.name + "\n")
    print("pick: %d of %d candidates written to %s" % (len(chosen), len(found), args.out))
    return 0


def rewrite(design, entries, out):
    """Write the DEF with the given nets' entries replaced by new text."""
    by_line = {design.nets[design.net_index[name]].first: (design.nets[design.net_index[name]], text)
               for name, text in entries.items()}
    lines = []
    index = 0
    while index < len(design.lines):
        if index in by_line:
            entry, text = by_line[index]
            lines.append(text)
            index = entry.last
        else:
            lines.append(design.lines[index])
            index += 1
    held_route.write_lines(out, lines)


def strip(args, design):
    names = held_route.read_names(args.nets)
    entries = {}
    for name in names:
        entry = design.nets[design.net_index[name]]
        entries[name] = entry.header + " ;\n"
    rewrite(design, entries, args.out)
    print("strip: wiring of %d nets removed in %s" % (len(names), args.out))
    return 0


def pin_directions(lef_dir):
    directions = {}
    for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_*.lef")):
        macro = pin = None
        for line in held_route.read_lines(path):
            tokens = line.split()
            if len(tokens) >= 2 and tokens[0] == "MACRO":
                macro = tokens[1]
            elif len(tokens) >= 2 and tokens[0] == "PIN":
                pin = tokens[1]
            elif len(tokens) >= 2 and tokens[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = tokens[1]
    return directions


def placements(design):
    places = {}
    start = next(index for index, line in enumerate(design.lines) if line.startswith("COMPONENTS "))
    for line in design.lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        tokens = line.split()
        if len(tokens) > 2 and tokens[0] == "-" and "(" in tokens:
            at = tokens.index("(")
            places[tokens[1]] = (tokens[2], int(tokens[at + 1]), int(tokens[at + 2]))
    return places


def swap(args, design):
    """Pairs of nets trade one input sink each, so that both connect other pins than their wiring."""
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    directions = pin_directions(os.path.join(flow, "platforms", "asap7", "lef"))
    places = placements(design)
    found = candidates(design, args.min_y, 2, args.max_pins - 1)
    sinks = []
    for entry in found:
        for inst, pin in entry.connections():
            master, x, y = places[inst]
            if directions.get((master, pin)) == "INPUT":
                sinks.append((entry, inst, pin, x, y))
    used = set()
    pairs = []
    for first in range(len(sinks)):
        net_a, inst_a, pin_a, xa, ya = sinks[first]
        if net_a.name in used:
            continue
        for second in range(first + 1, len(sinks)):
            net_b, inst_b, pin_b, xb, yb = sinks[second]
            if net_b.name in used or net_b.name == net_a.name or inst_a == inst_b:
                continue
            if math.hypot(xa - xb, ya - yb) > args.reach:
                continue
            insts_a = {inst for inst, _ in net_a.connections()}
            insts_b = {inst for inst, _ in net_b.connections()}
            if inst_a in insts_b or inst_b in insts_a:
                continue
            pairs.append(((net_a, inst_a, pin_a), (net_b, inst_b, pin_b)))
            used.update((net_a.name, net_b.name))
            break
    pairs = spread(pairs, args.count // 2)
    entries = {}
    names = []
    for (net_a, inst_a, pin_a), (net_b, inst_b, pin_b) in pairs:
        for net, old, new in ((net_a, (inst_a, pin_a), (inst_b, pin_b)), (net_b, (inst_b, pin_b), (inst_a, pin_a))):
            header = net.header.replace("( %s %s )" % old, "( %s %s )" % new)
            if header == net.header:
                raise held_route.DefError("net %s: pin %s %s not found in its entry" % ((net.name,) + old))
            entries[net.name] = header + " ;\n"
            names.append(net.name)
            print("swap: net %s now connects %s %s instead of %s %s" % ((net.name,) + new + old))
    rewrite(design, entries, args.out)
    with open(args.nets_out, "w") as file:
        file.write("".join(name + "\n" for name in names))
    print("swap: %d nets in %d pairs reconnected and stripped in %s" % (len(names), len(pairs), args.out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("pick", help="write a list of nets to strip")
    two = commands.add_parser("strip", help="remove the wiring of listed nets")
    three = commands.add_parser("swap", help="reconnect pairs of nets by trading input sinks, and strip them")
    for command in (one, two, three):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--out", required=True)
    for command in (one, three):
        command.add_argument("--count", type=int, default=30)
        command.add_argument("--min-y", type=int, default=170000, help="lowest y of any shape, in DEF units")
        command.add_argument("--max-pins", type=int, default=5)
    one.add_argument("--min-pins", type=int, default=2)
    two.add_argument("--nets", required=True)
    three.add_argument("--nets-out", required=True)
    three.add_argument("--reach", type=int, default=6000, help="largest distance of two traded sinks' cells")
    args = parser.parse_args()
    tech = held_route.Tech(held_route.tech_lef_path(args.tech_lef))
    design = held_route.Design(args.def_file, tech)
    return {"pick": pick, "strip": strip, "swap": swap}[args.command](args, design)


if __name__ == "__main__":
    sys.exit(main())
