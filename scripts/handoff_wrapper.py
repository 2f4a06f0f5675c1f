#!/usr/bin/env python3
# Wrapper around the block model

import argparse
import re
import sys


# Read the top module's ports in their declared order
def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(r'^module\s+%s\s*\((.*?)\);(.*?)^endmodule' % re.escape(top), text, re.S | re.M)
    if not module:
        sys.exit(f"handoff wrapper: no module {top} in {netlist}")
    ports = []
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);',
                                              module.group(2), re.M):
        for name in names.split(','):
            ports.append((direction, width, name.strip()))
    if not ports:
        sys.exit(f"handoff wrapper: module {top} in {netlist} declares no port")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Write a netlist that holds the block as one cell.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    names = [name for _, _, name in ports]
    lines = [f"// Written by make handoff-check from the ports of {args.top}",
             f"module {args.top}_wrapper ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_block (\n    {connections});", "endmodule", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"handoff wrapper: {len(ports)} ports of {args.top} in {args.output}")


if __name__ == "__main__":
    main()
