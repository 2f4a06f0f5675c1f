#!/usr/bin/env python3
# Worst path under two extractions

import argparse
import sys


# Read a path's facts file
def read_path(path):
    facts = {"drive": [], "load": [], "clock": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "drive" and len(fields) == 6:
                facts["drive"].append((fields[1], fields[2], float(fields[3]), float(fields[4]), float(fields[5])))
            elif fields[0] == "load" and len(fields) == 4:
                facts["load"].append((fields[1], float(fields[2]), float(fields[3])))
            elif fields[0] == "clock" and len(fields) == 3:
                facts["clock"][fields[1]] = float(fields[2])
            elif fields[0] in ("crpr", "setup", "slack") and len(fields) == 2:
                facts[fields[0]] = float(fields[1])
            else:
                sys.exit(f"spef compare: cannot read line {number} of {path}: {line.strip()}")
    for key in ("crpr", "setup", "slack"):
        if key not in facts:
            sys.exit(f"spef compare: {path} has no {key}")
    if len(facts["load"]) < 2 or not facts["drive"] or len(facts["clock"]) != 2:
        sys.exit(f"spef compare: {path} holds no whole path")
    return facts


# Sum the parasitics of the named nets in a SPEF file
def read_nets(path, names):
    names = set(names)
    name_map = {}
    nets = {}
    section = None
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith("*D_NET") and line[1].isdigit():
                    key, value = line.split(None, 1)
                    name_map[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = name_map.get(key, key).replace("\\", "")
                current = None
                if name in names:
                    current = nets[name] = {"total": float(total), "ground": 0.0, "coupling": 0.0,
                                            "couplings": 0, "resistance": 0.0, "resistors": 0}
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2])
                elif len(fields) == 4:
                    current["coupling"] += float(fields[3])
                    current["couplings"] += 1
                else:
                    sys.exit(f"spef compare: cannot read a capacitor of {path}: {line.strip()}")
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"spef compare: cannot read a resistor of {path}: {line.strip()}")
                current["resistance"] += float(fields[3])
                current["resistors"] += 1
    missing = sorted(names - set(nets))
    if missing:
        sys.exit(f"spef compare: {path} has no net {', '.join(missing)}")
    return nets


def write_pins(args):
    facts = read_path(args.path)
    pins = [facts["load"][0][0]] + [drive[0] for drive in facts["drive"]] + [facts["load"][-1][0]]
    with open(args.output, "w") as out:
        out.write("\n".join(pins) + "\n")
    print(f"spef compare: {len(pins)} pins of the path written to {args.output}")


def compare(args):
    first = read_path(args.first)
    second = read_path(args.second)
    if [drive[0] for drive in first["drive"]] != [drive[0] for drive in second["drive"]]:
        sys.exit("spef compare: the two reports do not follow the same path")
    names = [drive[1] for drive in first["drive"]]
    print(f"spef compare: reading {len(names)} nets from {args.first_spef}")
    first_nets = read_nets(args.first_spef, names)
    print(f"spef compare: reading {len(names)} nets from {args.second_spef}")
    second_nets = read_nets(args.second_spef, names)

    # Net by net
    labels = (args.first_label, args.second_label)
    print(f"{'driver pin':58} {'net':10} {'C fF':>17} {'R ohm':>17} {'delay ps':>17} {'difference':>10}")
    print(f"{'':58} {'':10} {labels[0][:8]:>8} {labels[1][:8]:>8} {labels[0][:8]:>8} {labels[1][:8]:>8} "
          f"{labels[0][:8]:>8} {labels[1][:8]:>8} {'ps':>10}")
    totals = [0.0, 0.0]
    for one, two in zip(first["drive"], second["drive"]):
        net = one[1]
        capacitance = (first_nets[net]["total"] * 1000, second_nets[net]["total"] * 1000)
        resistance = (first_nets[net]["resistance"], second_nets[net]["resistance"])
        totals[0] += one[4]
        totals[1] += two[4]
        print(f"{one[0][-58:]:58} {net:10} {capacitance[0]:8.3f} {capacitance[1]:8.3f} {resistance[0]:8.1f} "
              f"{resistance[1]:8.1f} {one[4]:8.2f} {two[4]:8.2f} {one[4] - two[4]:+10.2f}")

    # Path totals
    rows = [
        ("launch clock", first["clock"]["launch"], second["clock"]["launch"]),
        ("data path stages", totals[0], totals[1]),
        ("endpoint wire", first["load"][-1][2], second["load"][-1][2]),
        ("capture clock", first["clock"]["capture"], second["clock"]["capture"]),
        ("pessimism removal", first["crpr"], second["crpr"]),
        ("setup time", first["setup"], second["setup"]),
        ("slack", first["slack"], second["slack"]),
    ]
    for label, one, two in rows:
        print(f"spef compare: {label:18} {one:9.2f} {two:9.2f} ps, difference {one - two:+7.2f} ps")
    cap_ratio = sum(first_nets[name]["total"] for name in names) / sum(second_nets[name]["total"] for name in names)
    res_ratio = sum(first_nets[name]["resistance"] for name in names) / max(
        sum(second_nets[name]["resistance"] for name in names), 1e-9)
    print(f"spef compare: on the path's nets, {labels[0]} has {cap_ratio:.3f} times the capacitance and "
          f"{res_ratio:.3f} times the resistance of {labels[1]}")


def main():
    parser = argparse.ArgumentParser(description="Compare one path under two extractions.")
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="write the pins that fix the path")
    pins.add_argument("--path", required=True)
    pins.add_argument("--output", required=True)
    table = commands.add_parser("compare", help="compare the path net by net")
    for side in ("first", "second"):
        table.add_argument(f"--{side}", required=True, help="facts of the path")
        table.add_argument(f"--{side}-spef", required=True)
        table.add_argument(f"--{side}-label", required=True)
    args = parser.parse_args()
    if args.command == "pins":
        write_pins(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
