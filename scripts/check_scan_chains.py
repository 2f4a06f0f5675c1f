#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys

CHAIN_LIMIT = 500
CHAIN_COUNT = 32
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_statements(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            statement.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1


def split_connections(body):
    """Return pin and net pairs from the text inside an instance's parentheses."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", body):
        pins[match.group(1)] = match.group(2).strip()
    return pins


def read_netlist(path):
    instances = {}
    aliases = []
    for statement in read_statements(path):
        if statement.startswith(("module", "endmodule", "input", "output", "inout", "wire", "reg")):
            statement = re.sub(r"^endmodule\s*", "", statement)
            if not statement or statement.startswith(("module", "input", "output", "inout", "wire", "reg")):
                continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases.append((assign.group(2).strip(), assign.group(1).strip()))
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if match:
            name = match.group(2).strip()
            instances[name] = (match.group(1), split_connections(match.group(3)))
    return instances, aliases


def index_nets(instances, aliases):
    """Map each net to its scan inputs and buffer or inverter loads, and each buffered net to its source."""
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master):
            loads.setdefault(pins.get("SI"), []).append(("SI", name, 0))
        elif BUFFER.match(master) or INVERTER.match(master):
            inverts = 1 if INVERTER.match(master) else 0
            loads.setdefault(pins.get("A"), []).append(("through", pins.get("Y"), inverts))
            drivers[pins.get("Y")] = (pins.get("A"), inverts)
    for source, target in aliases:
        loads.setdefault(source, []).append(("through", target, 0))
        drivers[target] = (source, 0)
    return loads, drivers


def reach(loads, net):
    """Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches."""
    inputs = []
    outputs = []
    pending = [(net, 0)]
    for _ in range(16):
        further = []
        for net, inverted in pending:
            if re.match(r"^scan_out\[\d+\]$", net):
                outputs.append((net, inverted))
            for kind, target, inverts in loads.get(net, []):
                if kind == "SI":
                    inputs.append((target, inverted))
                else:
                    further.append((target, inverted ^ inverts))
        pending = further
    return inputs, outputs


def trace_chains(instances, aliases):
    """Return each chain as (members, inversions) and the faults found on the way."""
    loads, drivers = index_nets(instances, aliases)
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    faults = []

    # Trace each chain from its scan input
    # Each SDFH inverts, as does every inverter on the way, so a chain's polarity is their count's parity.
    chained = set()
    chains = []
    for index in range(CHAIN_COUNT):
        net = "scan_in[%d]" % index
        members = []
        inversions = 0
        while True:
            inputs, outputs = reach(loads, net)
            if len(inputs) > 1:
                names = ", ".join(name for name, _ in inputs[:3])
                faults.append("chain %d forks after %d flops into %s" % (index, len(members), names))
                break
            if not inputs:
                if [name for name, _ in outputs] != ["scan_out[%d]" % index]:
                    ending = ", ".join(name for name, _ in outputs) or "nothing"
                    faults.append("chain %d ends after %d flops at %s, not scan_out[%d]"
                                  % (index, len(members), ending, index))
                else:
                    inversions += outputs[0][1]
                break
            flop, inverted = inputs[0]
            if flop in chained:
                faults.append("chain %d reaches %s a second time after %d flops" % (index, flop, len(members)))
                break
            chained.add(flop)
            members.append(flop)
            inversions += inverted + 1
            net = instances[flop][1].get("QN")
            if net is None:
                faults.append("chain %d: %s has no QN" % (index, flop))
                break
        if not members or len(members) > CHAIN_LIMIT:
            faults.append("chain %d holds %d flops, want 1 to %d" % (index, len(members), CHAIN_LIMIT))
        chains.append((members, inversions))

    # Every scan flop on one chain
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        faults.append("%d scan flops on no chain: %s" % (len(unchained), ", ".join(unchained[:4])))

    # Every scan enable from the port, through an even number of inverters
    stray = []
    for name in scan_flops:
        net = instances[name][1].get("SE")
        inversions = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net, inverted = drivers[net]
            inversions += inverted
        if net != "scan_en" or inversions % 2:
            stray.append(name)
    if stray:
        faults.append("%d scan flops whose SE does not follow scan_en: %s" % (len(stray), ", ".join(stray[:4])))

    if not scan_flops:
        faults.append("no scan flops in the netlist")
    return scan_flops, chains, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="hex file of each chain's length and polarity, one line a scan_in bit")
    args = parser.parse_args()

    print("scan chains: reading %s" % args.netlist)
    instances, aliases = read_netlist(args.netlist)
    scan_flops, chains, faults = trace_chains(instances, aliases)
    print("scan chains: %d instances, %d scan flops" % (len(instances), len(scan_flops)))

    # Chains
    for index, (members, inversions) in enumerate(chains):
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        polarity = "inverted" if inversions % 2 else "true    "
        print("scan chains: chain %2d %4d flops, %s %s ... %s" % (index, len(members), polarity, first, last))
    chained = sum(len(members) for members, _ in chains)
    longest = max(len(members) for members, _ in chains)
    print("scan chains: %d of %d scan flops in %d chains, longest %d (limit %d)"
          % (chained, len(scan_flops), CHAIN_COUNT, longest, CHAIN_LIMIT))

    # Length and polarity of each chain for the simulation, the polarity in bit 12
    if args.lengths:
        with open(args.lengths, "w") as file:
            for members, inversions in chains:
                file.write("%04x\n" % ((inversions % 2) << 12 | len(members)))

    for fault in faults:
        print("scan chains: FAIL " + fault)
    if faults:
        print("scan chains: FAIL")
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
