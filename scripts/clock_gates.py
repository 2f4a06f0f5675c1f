#!/usr/bin/env python3
# Clock gate report

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|CKBUF|HB)")
GATE = re.compile(r"^ICG")


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return head if head.startswith("u_") else "(top)"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.find(");", text.find("module ")) + 2:]
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        cells.append((master, name.lstrip("\\"), dict(PIN.findall(pins))))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Report the clock gates of a flat netlist and the registers behind them.")
    parser.add_argument("netlist")
    parser.add_argument("--scan-enable", default="scan_en", help="net that every gate's test enable must be on")
    parser.add_argument("--require-scan-enable", action="store_true",
                        help="fail if a gate's test enable is on another net")
    parser.add_argument("--clocks", nargs="+", default=["clk", "axil_clk"])
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"clock gates: FAIL no cells read from {args.netlist}")

    # Follow clock buffers, so that a gate's subtree after the tree is built counts
    driver_of = {}
    for master, name, pins in cells:
        if BUFFER.match(master) and "Y" in pins:
            driver_of[pins["Y"]] = pins.get("A")
        if GATE.match(master) and "GCLK" in pins:
            driver_of[pins["GCLK"]] = ("gate", name)

    def source(net):
        for _ in range(64):
            if net in args.clocks:
                return ("clock", net)
            upstream = driver_of.get(net)
            if upstream is None:
                return ("other", net)
            if isinstance(upstream, tuple):
                return upstream
            net = upstream
        return ("other", net)

    gates = {}
    for master, name, pins in cells:
        if GATE.match(master):
            gates[name] = {"enable": pins.get("ENA"), "test": pins.get("SE"), "clock": source(pins.get("CLK")),
                           "bits": 0, "units": collections.Counter()}

    flops = collections.Counter()
    gated = collections.Counter()
    other = []
    for master, name, pins in cells:
        if not FLOP.match(master):
            continue
        unit = unit_of(name)
        flops[unit] += 1
        kind, where = source(pins.get("CLK"))
        if kind == "gate":
            gates[where]["bits"] += 1
            gates[where]["units"][unit] += 1
            gated[unit] += 1
        elif kind == "other":
            other.append(name)

    total = sum(flops.values())
    bits = [gate["bits"] for gate in gates.values()]
    print(f"clock gates: {args.netlist}")
    print(f"clock gates: {len(gates)} gates, {sum(gated.values())} of {total} flops behind them "
          f"({100.0 * sum(gated.values()) / max(total, 1):.1f}%)")
    if bits:
        widths = collections.Counter(bits)
        print(f"clock gates: bank width least {min(bits)}, most {max(bits)}, "
              f"mean {sum(bits) / len(bits):.1f}")
        print("clock gates: widths " + ", ".join(f"{width}:{count}" for width, count in sorted(widths.items())))
    print(f"{'unit':28s} {'flops':>6s} {'gated':>6s} {'share':>6s} {'gates':>6s}")
    gates_of = collections.Counter()
    for gate in gates.values():
        for unit in gate["units"]:
            gates_of[unit] += 1
    for unit in sorted(flops):
        print(f"{unit:28s} {flops[unit]:6d} {gated[unit]:6d} {100.0 * gated[unit] / flops[unit]:5.1f}% {gates_of[unit]:6d}")

    empty = [name for name, gate in gates.items() if gate["bits"] == 0]
    for name in empty:
        print(f"clock gates: gate {name} drives no flop")
    for name in other[:10]:
        print(f"clock gates: flop {name} has a clock from no port or gate")

    # Follow a test enable up through buffers and inverter pairs
    signal_driver = {}
    for master, name, pins in cells:
        if re.match(r"^(BUF|HB|INV|CKINV)", master) and "Y" in pins and "A" in pins:
            signal_driver[pins["Y"]] = (master.startswith(("INV", "CKINV")), pins["A"])

    def test_source(net):
        inverted = False
        for _ in range(64):
            if net == args.scan_enable:
                return "~" + net if inverted else net
            if net not in signal_driver:
                return net
            inverting, net = signal_driver[net]
            inverted ^= inverting
        return net

    # Keep every macro clock in front of the gates
    macros_behind = []
    macro_count = 0
    for master, name, pins in cells:
        if master.startswith("fakeram") and "clk" in pins:
            macro_count += 1
            kind, where = source(pins["clk"])
            if kind != "clock":
                macros_behind.append(f"{name} ({kind} {where})")
    print(f"clock gates: {macro_count - len(macros_behind)} of {macro_count} macro clocks come from a port "
          "through buffers alone")
    for entry in macros_behind:
        print(f"clock gates: FAIL macro {entry} is clocked behind a gate")

    wrong = sorted(name for name, gate in gates.items() if test_source(gate["test"]) != args.scan_enable)
    print(f"clock gates: {len(gates) - len(wrong)} of {len(gates)} gates have their test enable on {args.scan_enable}")
    for name in wrong[:10]:
        print(f"clock gates: gate {name} has its test enable on {gates[name]['test']}")
    if args.require_scan_enable and wrong:
        print(f"clock gates: FAIL {len(wrong)} gates have their test enable off {args.scan_enable}")
        sys.exit(1)
    if other:
        print(f"clock gates: FAIL {len(other)} flops have a clock from no port or gate")
        sys.exit(1)
    if macros_behind:
        sys.exit(1)


if __name__ == "__main__":
    main()
