#!/usr/bin/env python3
# ECO 2 cones

import argparse
import gzip
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco1_cones  # noqa: E402

TERM = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def read_functions(liberty_files):
    """Output functions of every cell as {cell: {pin: function}}."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", words)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def read_upper_nets(path):
    """Names of the nets whose wiring reaches M6 or above."""
    found = set()
    section = False
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            section = False
        elif section:
            words = line.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
            if name and re.search(r"\bM[6-9]\b|\bVIA(56|67|78|89)\b", line):
                found.add(name)
    return found


def verilog_expression(function, inputs):
    """Liberty function text as a Verilog expression over the given wire names."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return TERM.sub(lambda m: inputs[m.group(0)], text)


class Simulation:
    """Values of every net under random values of the ports and register outputs.

    Both netlists draw the same values for a port or for the output of a
    register of the same name, so nets of the same function carry the same
    values. A net whose values are nearly all equal says little, so only nets
    with at least BALANCE ones and zeros are matched."""

    WIDTH = 4096
    BALANCE = 64

    def __init__(self, instances, outputs, functions, seed):
        self.instances = instances
        self.outputs = outputs
        self.functions = functions
        self.drivers = eco1_cones.drivers_of(instances, outputs)
        self.seed = seed
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.conjunctions = {}
        self.supports = {}

    def leaf(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.WIDTH)

    def function(self, master, pin):
        generic = re.sub(r"_ASAP7_75t_(L|R|SL)$", "_ASAP7_75t_L", master)
        text = self.functions.get(generic, {}).get(pin)
        if text is None and master.startswith("TIE"):
            text = "1" if master.startswith("TIEHI") else "0"
        return text

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = self.leaf(f"port:{current}")
                stack.pop()
                continue
            instance, pin = self.drivers[current]
            master, pins = self.instances[instance]
            text = self.function(master, pin)
            if eco1_cones.SEQUENTIAL.match(master) or master.startswith("fakeram") or text is None:
                self.values[current] = self.leaf(f"kept:{instance.split('$')[0]}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in self.outputs[master]}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            expression = TERM.sub(lambda m: f"v[{m.group(0)!r}]", text.replace("!", "~").replace("*", "&").replace("+", "|"))
            v = {p: self.values[n] for p, n in inputs.items()}
            constant = {"v": v}
            self.values[current] = eval(expression.replace("v['1']", str(self.mask)).replace("v['0']", "0"),
                                        {}, constant) & self.mask
            stack.pop()
        return self.values[net]

    # Literals of a net that is a conjunction, as the values of its leaves
    # and their complements, through buffers, AND, NOR and inverted inputs
    def conjunction(self, net):
        if net in self.conjunctions:
            return self.conjunctions[net]
        self.conjunctions[net] = None
        found = None
        if net in self.drivers:
            instance, pin = self.drivers[net]
            master, pins = self.instances[instance]
            text = self.function(master, pin)
            if text and not eco1_cones.SEQUENTIAL.match(master) and "+" not in text and "^" not in text:
                inputs = {p: n for p, n in pins.items() if p not in self.outputs[master]}
                literals = set()
                for term in re.findall(r"!?\w+", text):
                    name = term.lstrip("!")
                    if name not in inputs:
                        literals = None
                        break
                    below = None if term.startswith("!") else self.conjunction(self.through(inputs[name]))
                    if below:
                        literals |= below
                    else:
                        value = self.value(inputs[name])
                        literals.add(~value & self.mask if term.startswith("!") else value)
                if literals and len(literals) > 1:
                    found = frozenset(literals)
        self.conjunctions[net] = found
        return found

    # Leaves that a net depends on, registers, macros and ports by name
    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current not in self.drivers:
                self.supports[current] = frozenset([f"port:{current}"])
                stack.pop()
                continue
            instance, pin = self.drivers[current]
            master, pins = self.instances[instance]
            if eco1_cones.SEQUENTIAL.match(master) or master.startswith("fakeram") or \
                    self.function(master, pin) is None:
                self.supports[current] = frozenset([f"kept:{instance.split('$')[0]}:{pin}"])
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if p not in self.outputs[master]]
            pending = [n for n in inputs if n not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    # Look through buffers and inverter pairs
    def through(self, net):
        for _ in range(16):
            if net not in self.drivers:
                return net
            instance, pin = self.drivers[net]
            master, pins = self.instances[instance]
            text = self.function(master, pin)
            if text == "A":
                net = pins["A"]
                continue
            if text == "!A" and pins["A"] in self.drivers:
                inner, inner_pin = self.drivers[pins["A"]]
                inner_master, inner_pins = self.instances[inner]
                if self.function(inner_master, inner_pin) == "!A":
                    net = inner_pins["A"]
                    continue
            return net
        return net

    def balanced(self, value):
        ones = bin(value).count("1")
        return self.BALANCE <= ones <= self.WIDTH - self.BALANCE


class Cones(eco1_cones.Plan):
    """ECO 1's plan: new registers with their fan-in, copied from the reference
    where the base lacks a net of the same structure or, here, of the same
    function under random simulation."""

    def match_functions(self, functions, seed):
        self.ref_simulation = Simulation(self.ref, self.outputs, functions, seed)
        self.base_simulation = Simulation(self.rel, self.outputs, functions, seed)
        self.by_value = {}
        for net, (instance, pin) in sorted(self.base_simulation.drivers.items()):
            master = self.rel[instance][0]
            if master.startswith("TIE") or instance.startswith("spare_"):
                continue
            value = self.base_simulation.value(net)
            if not self.base_simulation.balanced(value):
                continue
            unbuffered = not eco1_cones.BUFFER.match(master)
            if value not in self.by_value or unbuffered and self.by_value[value][1]:
                self.by_value[value] = (f"pin:{instance}/{pin}", not unbuffered)
        self.by_literals = {}
        for net, (instance, pin) in sorted(self.base_simulation.drivers.items()):
            master = self.rel[instance][0]
            if master.startswith("TIE") or instance.startswith("spare_") or eco1_cones.BUFFER.match(master):
                continue
            literals = self.base_simulation.conjunction(net)
            if literals:
                self.by_literals.setdefault(literals, f"pin:{instance}/{pin}")
        self.functional = 0
        self.named = 0

    # Nets of the derivative's synthesized netlist by structure
    # The layout keeps most of that netlist's net names, so a net of the
    # reference with the structure of a synthesized net is looked up by name
    # in the base, and taken where the base's net has the same values.
    def match_synthesized(self, synthesized):
        instances, ports = synthesized
        self.synth_signatures = eco1_cones.Signatures(instances, ports, self.outputs, self.ref_signatures.ids)
        self.by_structure = {}
        for net in sorted(self.synth_signatures.drivers):
            self.by_structure.setdefault(self.synth_signatures.of(net), net)

    # Take a base net for a reference net only where both depend on the same
    # leaves, since random values seldom reach a rare term (the end of a
    # frame, say) that makes two nets differ
    def same_support(self, net, spec):
        instance, pin = spec[len("pin:"):].rsplit("/", 1)
        return self.base_simulation.support(self.rel[instance][1][pin]) == self.ref_simulation.support(net)

    # D nets of the registers that the ECO leaves alone
    # Such a register has the same next state in both netlists, so its D net
    # in the reference is its D net in the base.
    def match_registers(self, changed):
        self.anchors = {}
        for name, (master, pins) in self.ref.items():
            if not eco1_cones.SEQUENTIAL.match(master) or "D" not in pins or name.split("$")[0] in changed:
                continue
            matches = [n for n, (m, _) in self.rel.items() if eco1_cones.SEQUENTIAL.match(m) and
                       n.split("$")[0] == name.split("$")[0]]
            if len(matches) == 1:
                self.anchors.setdefault(pins["D"], f"pin:{matches[0]}/D")
        self.anchored = 0

    # Cover a conjunction of literals with AND trees of the base
    # Each literal is a base pin's net, complemented or not. Trees whose
    # literals all belong to the conjunction are taken, largest first, and the
    # literals left over are ANDed in as they are.
    def cover(self, literals):
        mask = self.base_simulation.mask
        wanted = {}
        supports = {}
        for spec, inverted in literals:
            instance, pin = spec[len("pin:"):].rsplit("/", 1)
            net = self.rel[instance][1][pin]
            value = self.base_simulation.value(net)
            wanted[~value & mask if inverted else value] = (spec, inverted)
            supports[~value & mask if inverted else value] = self.base_simulation.support(net)
        left = set(wanted)
        terms = []
        for tree, spec in sorted(self.by_literals.items(), key=lambda item: (-len(item[0]), item[1])):
            instance, pin = spec[len("pin:"):].rsplit("/", 1)
            tree_support = self.base_simulation.support(self.rel[instance][1][pin])
            if len(tree & left) > 1 and tree <= set(wanted) and \
                    tree_support == frozenset().union(*(supports[value] for value in tree)):
                terms.append(spec)
                left -= tree
        for value in sorted(left, key=lambda v: wanted[v]):
            spec, inverted = wanted[value]
            terms.append(self.gate(f"not_{len(self.cells)}", "INVx1_ASAP7_75t_L", A=spec) if inverted else spec)
        print(f"eco2_cones: {len(literals)} literals covered by {len(terms) - len(left)} AND trees of the base "
              f"and {len(left)} literals")
        return terms

    def source(self, net):
        if net not in self.mapped and net in self.anchors:
            self.anchored += 1
            self.mapped[net] = self.anchors[net]
            return self.mapped[net]
        if net not in self.mapped and net in self.ref_drivers:
            instance, pin = self.ref_drivers[net]
            master = self.ref[instance][0]
            if not eco1_cones.SEQUENTIAL.match(master) and not master.startswith("fakeram"):
                value = self.ref_simulation.value(net)
                if self.ref_simulation.balanced(value):
                    if value in self.by_value and self.same_support(net, self.by_value[value][0]):
                        self.functional += 1
                        self.mapped[net] = self.by_value[value][0]
                        return self.mapped[net]
                    complement = ~value & self.ref_simulation.mask
                    if complement in self.by_value and self.same_support(net, self.by_value[complement][0]):
                        self.functional += 1
                        self.mapped[net] = self.gate(f"not_{len(self.cells)}", "INVx1_ASAP7_75t_L",
                                                     A=self.by_value[complement][0])
                        return self.mapped[net]
                name = self.by_structure.get(self.ref_signatures.of(net))
                if name in self.base_simulation.drivers and self.base_simulation.value(name) == value and \
                        self.base_simulation.support(name) == self.ref_simulation.support(net):
                    instance, pin = self.base_simulation.drivers[name]
                    self.named += 1
                    print(f"eco2_cones: reference net {net} taken as base net {name} through the synthesized netlist")
                    self.mapped[net] = f"pin:{instance}/{pin}"
                    return self.mapped[net]
                literals = self.ref_simulation.conjunction(net)
                if literals in self.by_literals and self.same_support(net, self.by_literals[literals]):
                    self.functional += 1
                    self.mapped[net] = self.by_literals[literals]
                    return self.mapped[net]
        return super().source(net)

    def new_registers(self):
        kept = {name.split("$")[0] for name, (master, _) in self.rel.items() if eco1_cones.SEQUENTIAL.match(master)}
        found = []
        for name, (master, pins) in sorted(self.ref.items()):
            if not eco1_cones.SEQUENTIAL.match(master) or name.split("$")[0] in kept:
                continue
            if not eco1_cones.FLOP.match(master):
                sys.exit(f"eco2_cones: new register {name} is a {master}, which no spare flop replaces")
            clock = pins["CLK"]
            if self.ref_ports.get(clock) != "input":
                sys.exit(f"eco2_cones: new register {name} is clocked by {clock}, which is no clock port")
            found.append((name, clock))
        return found


def main():
    parser = argparse.ArgumentParser(description="Write the logic that ECO 2 adds as a module for mapping onto spare cells.")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the ECO's RTL")
    parser.add_argument("--base", required=True, help="final netlist of the base with spare cells")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist of the base's RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base, for its upper wiring")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for functions")
    parser.add_argument("--verilog", required=True, help="module to write")
    parser.add_argument("--map", required=True, help="JSON of the module's ports and what they connect to")
    args = parser.parse_args()

    outputs = eco1_cones.read_directions(args.lef)
    functions = read_functions(args.liberty)
    reference = eco1_cones.read_netlist(args.reference)
    base = eco1_cones.read_netlist(args.base)
    cones = Cones(reference, base, outputs)
    cones.match_functions(functions, "eco2")
    cones.match_synthesized(eco1_cones.read_netlist(args.synthesized))
    cones.match_registers({"u_axil_slave.rdata_q[10]"})

    # Copy the new registers' fan-in
    registers = []
    for name, clock in cones.new_registers():
        data = cones.ref[name][1]["D"]
        registers.append({"name": name.split("$")[0], "clock": clock,
                          "output": f"net:eco1_{cones.clean(name)}_QN", "data": cones.source(data)})
    copied = len(cones.cells)
    print(f"eco2_cones: {len(registers)} new registers, {copied} gates of fan-in, "
          f"{cones.reused} nets of the fan-in found in the base by structure, {cones.named} through the synthesized "
          f"netlist, {cones.functional} by function and {cones.anchored} as D nets of kept registers")
    for register in registers:
        print(f"eco2_cones: register {register['name']} on {register['clock']}")

    # Add FRAME_ERROR to read data bit 10 in front of its D pin
    # The base's registers give QN only. A read of STATUS loads bit 10 when
    # the slave samples a read of 0x008 with its reset released.
    address = [cones.flop_output(f"u_axil_slave.read_address_q[{bit}]") for bit in range(2, 12)]
    held = cones.flop_output("u_axil_slave.read_held_q")
    address_held = cones.flop_output("u_axil_slave.address_held_q")
    data_held = cones.flop_output("u_axil_slave.data_held_q")
    reset = cones.flop_output("u_axil_reset.stage2_q")
    error = [r for r in registers if r["name"] == "u_frame_ctrl.frame_error"]
    if len(error) != 1:
        sys.exit("eco2_cones: the reference has no new register u_frame_ctrl.frame_error")
    read_data = cones.data_pin("u_axil_slave.rdata_q[10]")

    literals = [(address[1], True), (held, True), (address_held, False), (data_held, False), (reset, True)]
    literals += [(address[bit], False) for bit in range(10) if bit != 1]
    cover = cones.cover(literals)

    # Tap no net that has wiring on M6 or above
    # A net that gains a pin is routed again on M2 to M5 alone, which would
    # take its upper wiring away. Such a net's driver is copied into the
    # ECO's logic instead, and its inputs are tapped.
    upper = read_upper_nets(args.def_file)
    base_drivers = cones.rel_signatures.drivers
    copies = {}

    def expand(spec):
        kind, _, rest = spec.partition(":")
        if kind not in ("pin", "old", "port"):
            return spec
        if kind == "old":
            instance, pin = rest[len("pin:"):].rsplit("/", 1)
            if cones.rel[instance][1][pin] in upper:
                sys.exit(f"eco2_cones: the net on {rest} has wiring on M6 or above")
            return spec
        if kind == "port":
            return spec
        instance, pin = rest.rsplit("/", 1)
        net = cones.rel[instance][1][pin]
        if net not in upper:
            return spec
        driver, driver_pin = base_drivers.get(net, (None, None))
        master = cones.rel[driver][0] if driver else ""
        if not driver or eco1_cones.SEQUENTIAL.match(master) or master.startswith("fakeram"):
            sys.exit(f"eco2_cones: net {net} has wiring on M6 or above and no gate drives it")
        if (driver, driver_pin) not in copies:
            inputs_of = {p: n for p, n in cones.rel[driver][1].items() if p not in outputs[master]}
            connections = {p: expand(f"pin:{driver}/{p}") for p in sorted(inputs_of)}
            output = f"net:eco2_tap_{len(copies)}"
            copies[(driver, driver_pin)] = output
            cones.cells.append((f"eco2_tap_{len(copies)}", master, driver, {**connections, driver_pin: output}))
            print(f"eco2_cones: net {net} has wiring on M6 or above, so its driver {driver} ({master}) is copied")
        return copies[(driver, driver_pin)]

    for index in range(len(cones.cells)):
        name, master, origin, connections = cones.cells[index]
        for pin in list(connections):
            if pin not in outputs[master]:
                connections[pin] = expand(connections[pin])
    for register in registers:
        register["data"] = expand(register["data"])
    cover = [expand(spec) for spec in cover]
    expand("old:" + read_data)

    # Name the module's ports
    inputs = {}

    made = {spec: f"w{index}" for index, spec in enumerate(sorted(
        {spec for name, master, origin, connections in cones.cells
         for pin, spec in connections.items() if pin in outputs[master]}))}

    def port(spec):
        if spec in made:
            return made[spec]
        if spec not in inputs:
            inputs[spec] = f"in{len(inputs)}"
        return inputs[spec]

    lines = []
    for name, master, origin, connections in cones.cells:
        pins = {pin: port(spec) for pin, spec in connections.items() if pin not in outputs[master]}
        for pin in outputs[master]:
            if pin in connections:
                function = cones.ref_simulation.function(master, pin)
                if function is None:
                    sys.exit(f"eco2_cones: no function for {master} pin {pin}")
                lines.append(f"  assign {port(connections[pin])} = {verilog_expression(function, pins)};")
    ports_out = []
    for index, register in enumerate(registers):
        register["port"] = f"d{index}"
        lines.append(f"  assign d{index} = {port(register['data'])};")
        ports_out.append(f"d{index}")
    terms = [f"~{port(error[0]['output'])}"] + [port(spec) for spec in cover]
    lines.append(f"  assign read_data_10 = {port('old:' + read_data)} | ({' & '.join(terms)});")
    ports_out.append("read_data_10")
    wires = sorted({w for line in lines for w in re.findall(r"\bw\d+\b", line)}, key=lambda w: int(w[1:]))

    with open(args.verilog, "w") as handle:
        handle.write("// ECO 2 logic for mapping onto spare cells, written by eco/eco2_cones.py\n")
        handle.write(f"module eco2_logic ({', '.join(list(inputs.values()) + ports_out)});\n")
        for name in inputs.values():
            handle.write(f"  input {name};\n")
        for name in ports_out:
            handle.write(f"  output {name};\n")
        for name in wires:
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    with open(args.map, "w") as handle:
        json.dump({"inputs": {name: spec for spec, name in inputs.items()},
                   "registers": registers,
                   "rewires": [{"pin": read_data, "port": "read_data_10"}]}, handle, indent=1)
    print(f"eco2_cones: module of {len(inputs)} inputs, {len(ports_out)} outputs and {copied} copied gates, "
          f"read data bit 10 edited in front of its D pin")


if __name__ == "__main__":
    main()
