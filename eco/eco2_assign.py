#!/usr/bin/env python3
# ECO 2 spare assignment

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
SPARE = re.compile(r"^\s*(\d+)\s+(\w+)\s+(spare_\S+)\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Spare masters that may stand in for a mapped one of the same function
SAME_FUNCTION = {"INVx1_ASAP7_75t_L": ["INVx1_ASAP7_75t_L", "INVx2_ASAP7_75t_L"],
                 "INVx2_ASAP7_75t_L": ["INVx2_ASAP7_75t_L", "INVx1_ASAP7_75t_L"]}


def read_mapped(path):
    """Cells of the mapped module as [(name, master, {pin: net})] and its assigns as {left: right}."""
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", open(path).read()), flags=re.S)
    cells = []
    assigns = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=")
            assigns[left.strip()] = right.strip()
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"eco2_assign: cannot read {statement.strip()}")
        master, name, body = match.groups()
        pins = dict((p, n.strip()) for p, n in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells.append((name.lstrip("\\"), master, pins))
    return cells, assigns


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#"):
            continue
        match = SPARE.match(line)
        if match:
            module, region, name, master, x, y = match.groups()
            spares.append({"name": name, "master": master, "x": float(x), "y": float(y), "module": int(module),
                           "clock": "axil_clk" if "_flop_axil_" in name else "clk"})
    if not spares:
        sys.exit(f"eco2_assign: no spare cell in {path}")
    return spares


def read_places(path):
    places = {}
    units = 1000
    section = None
    pin = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("PINS "):
            section = "pins"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
        elif section == "pins":
            if line.lstrip().startswith("- "):
                pin = line.split()[1]
            match = PIN_PLACED.search(line)
            if match and pin:
                places["port:" + pin] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description="Assign the mapped ECO 2 logic to the nearest free spare cells.")
    parser.add_argument("--mapped", required=True, help="ECO logic mapped onto the spare cell types")
    parser.add_argument("--map", required=True, help="JSON of the logic's ports, from eco/eco2_cones.py")
    parser.add_argument("--spares", required=True, help="spare cell report of the base")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base")
    parser.add_argument("--hold", help="spare flops and the number of spare buffers to put in front of each D pin")
    parser.add_argument("--avoid", help="spares that an earlier round could not route to, one a line")
    parser.add_argument("--tcl", required=True, help="edit list to write")
    parser.add_argument("--report", required=True, help="report of the spares used and the connections")
    args = parser.parse_args()

    cells, assigns = read_mapped(args.mapped)
    plan = json.load(open(args.map))
    spares = read_spares(args.spares)
    places = read_places(args.def_file)
    if args.avoid:
        avoided = set(open(args.avoid).read().split())
        spares = [spare for spare in spares if spare["name"] not in avoided]

    # Net specs of the mapped module's nets
    spec_of = dict(plan["inputs"])
    for cell, master, pins in cells:
        for pin, net in pins.items():
            if net not in spec_of and not net.startswith("in"):
                spec_of[net] = f"net:eco2_{net}"
    for left, right in assigns.items():
        spec_of.setdefault(left, spec_of.get(right, f"net:eco2_{right}"))

    def place_of(spec):
        spec = spec[len("old:"):] if spec.startswith("old:") else spec
        if spec.startswith("pin:"):
            return places.get(spec[len("pin:"):].rsplit("/", 1)[0])
        if spec.startswith("port:"):
            return places.get(spec)
        return None

    # Assign each new register to the nearest free spare flop of its clock
    # A register stands where the base pins of its logic are, so its data
    # inputs and the read data it feeds set its place.
    used = set()
    assigned = {}
    driver_of = {}
    for cell, master, pins in cells:
        for pin, net in pins.items():
            if pin in ("Y",):
                driver_of[net] = cell
    for register in plan["registers"]:
        spec_of[register["output"]] = None
    points = {}
    for register in plan["registers"]:
        seen = set()
        stack = [register["port"]]
        found = []
        while stack:
            net = stack.pop()
            net = assigns.get(net, net)
            if net in seen:
                continue
            seen.add(net)
            place = place_of(spec_of.get(net) or "")
            if place:
                found.append(place)
            if net in driver_of:
                stack.extend(n for p, n in [c for c in cells if c[0] == driver_of[net]][0][2].items() if p != "Y")
        points[register["name"]] = found
    edits = []
    lines = ["# Spares used by ECO 2, written by eco/eco2_assign.py", "",
             f"{'logic':28s} {'function':22s} {'spare':26s} {'master':22s} {'x_um':>8s} {'y_um':>8s}"]
    for register in plan["registers"]:
        found = points[register["name"]]
        if not found:
            sys.exit(f"eco2_assign: register {register['name']} has no placed connection")
        cx = sum(p[0] for p in found) / len(found)
        cy = sum(p[1] for p in found) / len(found)
        free = [s for s in spares if s["master"].startswith("SDFH") and s["clock"] == register["clock"]
                and s["name"] not in used]
        if not free:
            sys.exit(f"eco2_assign: no free spare flop of {register['clock']}")
        best = min(free, key=lambda s: (abs(s["x"] - cx) + abs(s["y"] - cy), s["name"]))
        used.add(best["name"])
        assigned[register["name"]] = best
        spec_of[register["output"]] = f"pin:{best['name']}/QN"
        lines.append(f"{register['name']:28s} {'register, ' + register['clock']:22s} {best['name']:26s} "
                     f"{best['master']:22s} {best['x']:8.3f} {best['y']:8.3f}")
    for index, name in enumerate(list(plan["inputs"])):
        if plan["inputs"][name] in spec_of and spec_of[plan["inputs"][name]]:
            spec_of[name] = spec_of[plan["inputs"][name]]

    # Place each gate where its connections are, over a few rounds
    position = {}
    for rounds in range(8):
        for cell, master, pins in cells:
            found = []
            for pin, net in pins.items():
                spec = spec_of.get(net)
                place = place_of(spec) if spec else None
                if place:
                    found.append(place)
                for other, other_master, other_pins in cells:
                    if other != cell and other in position and net in other_pins.values():
                        found.append(position[other])
            if found:
                position[cell] = (sum(p[0] for p in found) / len(found), sum(p[1] for p in found) / len(found))
    for spare in assigned.values():
        places[spare["name"]] = (spare["x"], spare["y"])

    # Assign each gate to the nearest free spare of its function
    order = sorted(cells, key=lambda c: c[0])
    gate_spare = {}
    for cell, master, pins in order:
        if cell not in position:
            sys.exit(f"eco2_assign: mapped cell {cell} has no placed connection")
        cx, cy = position[cell]
        free = [s for s in spares if s["master"] in SAME_FUNCTION.get(master, [master]) and s["name"] not in used]
        if not free:
            sys.exit(f"eco2_assign: no free spare {master} left")
        best = min(free, key=lambda s: (abs(s["x"] - cx) + abs(s["y"] - cy), s["name"]))
        used.add(best["name"])
        gate_spare[cell] = best
        places[best["name"]] = (best["x"], best["y"])
        lines.append(f"{cell:28s} {master:22s} {best['name']:26s} {best['master']:22s} {best['x']:8.3f} {best['y']:8.3f}")

    # Write the edits
    # Gates first, while every old: pin still holds its released net, then
    # the registers' data and the edited D pin.
    def resolve(net):
        net = assigns.get(net, net)
        spec = spec_of.get(net)
        if spec is None:
            sys.exit(f"eco2_assign: net {net} of the mapped logic has no source")
        return spec

    drivers = {}
    loads = {}
    for cell, master, pins in order:
        spare = gate_spare[cell]
        connections = " ".join(f"{pin} {{{resolve(net)}}}" for pin, net in sorted(pins.items()))
        edits.append(f"eco2_gate {spare['name']} {{{connections}}}")
    # Delay a D pin by spare buffers in front of it
    # A round that left the pin short of the hold margin asks for them; each
    # is the nearest free buffer to the flop.
    delays = {}
    if args.hold:
        for line in open(args.hold):
            if line.strip():
                flop, count = line.split()
                delays[flop] = int(count)
    for register in plan["registers"]:
        flop = assigned[register["name"]]
        data = resolve(register["port"])
        for index in range(delays.get(flop["name"], 0)):
            free = [s for s in spares if s["master"] == "BUFx2_ASAP7_75t_L" and s["name"] not in used]
            if not free:
                sys.exit("eco2_assign: no free spare buffer left for a hold delay")
            buffer = min(free, key=lambda s: (abs(s["x"] - flop["x"]) + abs(s["y"] - flop["y"]), s["name"]))
            used.add(buffer["name"])
            delayed = f"net:eco2_hold_{flop['name']}_{index}"
            edits.append(f"eco2_gate {buffer['name']} {{A {{{data}}} Y {{{delayed}}}}}")
            lines.append(f"{'hold delay of ' + register['name']:28s} {'BUFx2_ASAP7_75t_L':22s} {buffer['name']:26s} "
                         f"{buffer['master']:22s} {buffer['x']:8.3f} {buffer['y']:8.3f}")
            places[buffer["name"]] = (buffer["x"], buffer["y"])
            loads.setdefault(data, []).append(buffer["name"])
            drivers[delayed] = buffer["name"]
            data = delayed
        register["data_net"] = data
        edits.append(f"eco2_flop {flop['name']} {{{data}}}")
    for rewire in plan["rewires"]:
        edits.append(f"eco2_rewire {{{rewire['pin']}}} {{{resolve(rewire['port'])}}}")
    with open(args.tcl, "w") as handle:
        handle.write("# ECO 2 edits on the spare cells, written by eco/eco2_assign.py\n")
        handle.write("\n".join(edits) + "\n")

    # Report the length of each new connection
    # A connection runs from its driver's cell to a load's cell, as the
    # Manhattan distance between their origins.
    for cell, master, pins in order:
        for pin, net in pins.items():
            spec = resolve(net)
            if pin == "Y":
                drivers[spec] = gate_spare[cell]["name"]
            else:
                loads.setdefault(spec, []).append(gate_spare[cell]["name"])
    for register in plan["registers"]:
        loads.setdefault(register["data_net"], []).append(assigned[register["name"]]["name"])
    for rewire in plan["rewires"]:
        loads.setdefault(resolve(rewire["port"]), []).append(rewire["pin"][len("pin:"):].rsplit("/", 1)[0])
    lines += ["", f"{'connection':40s} {'from':28s} {'to':40s} {'length_um':>9s}"]
    longest = 0.0
    for spec, names in sorted(loads.items()):
        source = drivers.get(spec)
        if source is None:
            source_place = place_of(spec)
            source = spec
        else:
            source_place = places.get(source)
        for name in names:
            target = places.get(name)
            if source_place and target:
                length = abs(source_place[0] - target[0]) + abs(source_place[1] - target[1])
                longest = max(longest, length)
                lines.append(f"{spec[:40]:40s} {source[:28]:28s} {name[:40]:40s} {length:9.2f}")
    summary = (f"{len(assigned)} spare flops, {len(gate_spare)} spare gates and "
               f"{sum(delays.values())} hold buffers used of {len(spares)}, "
               f"longest connection {longest:.2f} um")
    lines.insert(1, summary)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco2_assign: {summary}")


if __name__ == "__main__":
    main()
