#!/usr/bin/env python3
# Netlist output removal
# Turns output ports of a flat netlist into inner wires, so that outputs that
# only one side of a comparison has can be left out.

import re
import sys


def drop(text, port, path):
    # Take the port out of the module header
    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: no module header in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_output: {path} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare it as a wire instead
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        sys.exit(f"drop_output: found {count} output declarations of {port} in {path}")
    return text


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drop_output.py NETLIST [PORT...] > OUT")
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    for port in sys.argv[2:]:
        text = drop(text, port, path)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
