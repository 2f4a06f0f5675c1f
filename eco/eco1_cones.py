#!/usr/bin/env python3
# ECO 1 cell list

import argparse
import glob
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|[().,;]")


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the top's ports as {name: direction}."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = {}
    ports = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            names = " ".join(w for w in words[1:] if not w.startswith("[")).split(",")
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in (net_name(n) for n in names if n.strip()):
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] in ("module", "wire", "endmodule", "assign"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
    return instances, ports


def drivers_of(instances, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
    return drivers


BUFFER = re.compile(r"^(BUF|HB\d)")
DRIVE = re.compile(r"(x\d+(p\d+)?|xp\d+)(f|DC)?_ASAP7_75t_(L|R|SL)$")


class Signatures:
    """Structural signature of every net, from registers, macros and ports.

    Drive strength, threshold flavor and buffers are left out, so a net of
    the reference and a net of the released layout with one signature carry
    the same function."""

    def __init__(self, instances, ports, outputs, ids):
        self.instances = instances
        self.ports = ports
        self.outputs = outputs
        self.drivers = drivers_of(instances, outputs)
        self.known = {}
        self.ids = ids

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.known:
                stack.pop()
                continue
            key, pending = self.key(current)
            if pending:
                stack.extend(pending)
                continue
            self.known[current] = self.ids.setdefault(key, len(self.ids))
            stack.pop()
        return self.known[net]

    def key(self, net):
        if net not in self.drivers:
            return ("port", net) if net in self.ports else ("floating", net), []
        instance, pin = self.drivers[net]
        master, pins = self.instances[instance]
        if SEQUENTIAL.match(master) or master.startswith("fakeram"):
            return ("kept", instance.split("$")[0], pin), []
        inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs[master])
        pending = [n for _, n in inputs if n not in self.known]
        if pending:
            return None, pending
        if BUFFER.match(master):
            return ("same", self.known[inputs[0][1]]), []
        return (DRIVE.sub("", master), pin, tuple((p, self.known[n]) for p, n in inputs)), []


class Plan:
    def __init__(self, reference, released, outputs):
        self.ref, self.ref_ports = reference
        self.rel, self.rel_ports = released
        self.outputs = outputs
        self.ref_drivers = drivers_of(self.ref, outputs)
        ids = {}
        self.ref_signatures = Signatures(self.ref, self.ref_ports, outputs, ids)
        self.rel_signatures = Signatures(self.rel, self.rel_ports, outputs, ids)
        self.rel_nets = {}
        for net, (instance, pin) in sorted(self.rel_signatures.drivers.items()):
            signature = self.rel_signatures.of(net)
            unbuffered = not BUFFER.match(self.rel[instance][0])
            if signature not in self.rel_nets or unbuffered and self.rel_nets[signature][1]:
                self.rel_nets[signature] = (f"pin:{instance}/{pin}", not unbuffered)
        self.reused = 0
        self.cells = []
        self.flops = []
        self.rewires = []
        self.mapped = {}
        self.count = 0

    # Name the net that carries reference net NET in the ECO's layout
    def source(self, net):
        if net in self.mapped:
            return self.mapped[net]
        if net not in self.ref_drivers:
            if self.ref_ports.get(net) == "input":
                spec = f"port:{net}"
            else:
                sys.exit(f"eco1_cones: reference net {net} has no driver")
        else:
            instance, pin = self.ref_drivers[net]
            master, pins = self.ref[instance]
            signature = self.ref_signatures.of(net)
            if signature in self.rel_nets and not SEQUENTIAL.match(master):
                self.reused += 1
                spec = self.rel_nets[signature][0]
                self.mapped[net] = spec
                return spec
            if BUFFER.match(master):
                spec = self.source(pins["A"])
                self.mapped[net] = spec
                return spec
            # Only registers and macros keep their names through the layout
            kept = SEQUENTIAL.match(master) or master.startswith("fakeram")
            if kept and instance in self.rel:
                spec = f"pin:{instance}/{pin}"
            elif SEQUENTIAL.match(master):
                spec = f"net:eco1_{self.clean(instance)}_{pin}"
            else:
                index = self.count
                self.count += 1
                spec = f"net:eco1_net_{index}"
                self.mapped[net] = spec
                self.copy_cell(instance, spec, index)
                return spec
        self.mapped[net] = spec
        return spec

    # Copy one combinational cell of the reference with its inputs
    def copy_cell(self, instance, output_spec, index):
        master, pins = self.ref[instance]
        name = f"eco1_cell_{index}"
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in self.outputs[master]:
                connections[pin] = output_spec
            else:
                connections[pin] = self.source(net)
        self.cells.append((name, master, instance, connections))

    @staticmethod
    def clean(name):
        return re.sub(r"[^A-Za-z0-9]+", "_", name.split("$")[0]).strip("_")

    # Copy every register that the released layout lacks, with its fan-in
    def copy_new_registers(self):
        new = sorted(n for n, (m, _) in self.ref.items() if SEQUENTIAL.match(m) and n not in self.rel)
        for name in new:
            master, pins = self.ref[name]
            match = FLOP.match(master)
            if not match:
                sys.exit(f"eco1_cones: new register {name} is a {master}, which the ECO cannot copy")
            clock = pins["CLK"]
            if self.ref_ports.get(clock) != "input":
                sys.exit(f"eco1_cones: new register {name} is clocked by {clock}, which is no clock port")
            self.flops.append((name, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", clock,
                               f"eco1_{self.clean(name)}_QN", pins["D"]))
        for index, (name, master, clock, output, data) in enumerate(self.flops):
            self.flops[index] = (name, master, clock, output, self.source(data))

    # Add a gate of the ECO's own
    def gate(self, name, master, **connections):
        output = f"net:eco1_{name}_out"
        self.cells.append((f"eco1_{name}", master, "", {**connections, "Y": output}))
        return output

    def flop_output(self, name):
        matches = [n for n in self.rel if n.split("$")[0] == name]
        if len(matches) != 1:
            sys.exit(f"eco1_cones: {len(matches)} released registers are named {name}")
        return f"pin:{matches[0]}/QN"

    def new_output(self, name):
        matches = [f for f in self.flops if f[0].split("$")[0] == name]
        if len(matches) != 1:
            sys.exit(f"eco1_cones: {len(matches)} new registers are named {name}")
        return f"net:{matches[0][3]}"

    def data_pin(self, name):
        return self.flop_output(name).replace("/QN", "/D")

    # Edit the read data and the responses in front of their D pins
    # The released registers give QN only, so every register input below is
    # the complement of its value. A response is cleared by its own D in
    # reset, so the terms that clear it leave the reset out. Read data gains
    # terms that set bits, so those keep the reset in.
    def edit_responses(self):
        L = "_ASAP7_75t_L"
        address = [self.flop_output(f"u_axil_slave.read_address_q[{b}]") for b in range(2, 12)]
        held = self.flop_output("u_axil_slave.read_held_q")
        write_address_held = self.flop_output("u_axil_slave.address_held_q")
        write_data_held = self.flop_output("u_axil_slave.data_held_q")
        running = self.inverted(self.flop_output("u_axil_reset.stage2_q"), "axil_running")
        address_pending = self.inverted(write_address_held, "write_address_pending")
        data_pending = self.inverted(write_data_held, "write_data_pending")

        # Decode reads of 0x008 and 0x00C
        upper_low = self.gate("read_upper_zero_a", "AND4x1" + L, A=address[2], B=address[3], C=address[4], D=address[5])
        upper_high = self.gate("read_upper_zero_b", "AND4x1" + L, A=address[6], B=address[7], C=address[8], D=address[9])
        reading = self.gate("read_sampled", "NOR3xp33" + L, A=held, B=address_pending, C=data_pending)
        page = self.gate("read_page", "AND5x1" + L, A=upper_low, B=upper_high, C=reading, D=running,
                         E=self.inverted(address[1], "read_address_3"))
        count_select = self.gate("read_count", "NOR2xp33" + L, A=self.inverted(page, "read_page_n"), B=address[0])
        status_select = self.gate("read_status", "AND2x2" + L, A=page, B=address[0])
        status_select_n = self.gate("read_status_n", "NAND2xp5" + L, A=page, B=address[0])
        count_select_n = self.gate("read_count_n", "INVx1" + L, A=count_select)

        # Add FRAME_COUNT and FRAME_DONE to the read data
        for bit in range(16):
            old = self.data_pin(f"u_axil_slave.rdata_q[{bit}]")
            count = self.new_value(f"u_frame_ctrl.frame_count[{bit}]", f"count_{bit}")
            if bit == 7:
                done = self.new_value("u_frame_ctrl.frame_done", "frame_done")
                edited = self.gate(f"rdata_{bit}", "AO221x1" + L, A1=count_select, A2=count, B1=status_select, B2=done,
                                   C=f"old:{old}")
            else:
                edited = self.gate(f"rdata_{bit}", "AO21x1" + L, A1=count_select, A2=count, B=f"old:{old}")
            # Return bits 0 to 5 with a clear in flight applied
            # The registered clear gives QN only, which is the clear's complement.
            if bit < 6:
                clear_n = self.flop_output(f"u_ctrl_regs.status_clear_q[{bit}]")
                edited = self.gate(f"rdata_{bit}_cleared", "OA21x2" + L, A1=clear_n, A2=status_select_n, B=edited)
            self.rewires.append((old, edited))

        # Answer OKAY to reads of 0x00C
        for bit in range(2):
            old = self.data_pin(f"u_axil_slave.rresp_q[{bit}]")
            self.rewires.append((old, self.gate(f"rresp_{bit}", "AND2x2" + L, A=count_select_n, B=f"old:{old}")))

        # Decode writes of 0x00C, as held or at the ports
        held_address = [self.flop_output(f"u_axil_slave.write_address_q[{b}]") for b in range(2, 12)]
        held_zero = self.gate("write_held_zero", "AND4x1" + L, A=held_address[2], B=held_address[3], C=held_address[4], D=held_address[5])
        held_zero_b = self.gate("write_held_zero_b", "AND4x1" + L, A=held_address[6], B=held_address[7], C=held_address[8], D=held_address[9])
        held_count = self.gate("write_held_count", "NOR3xp33" + L, A=self.inverted(held_zero, "write_held_nonzero_a"),
                               B=self.inverted(held_zero_b, "write_held_nonzero_b"),
                               C=self.gate("write_held_low", "OR2x2" + L, A=held_address[0], B=held_address[1]))
        port = [f"port:s_axil_awaddr[{b}]" for b in range(2, 12)]
        port_zero = self.gate("write_port_zero_a", "NOR4xp25" + L, A=port[2], B=port[3], C=port[4], D=port[5])
        port_zero_b = self.gate("write_port_zero_b", "NOR4xp25" + L, A=port[6], B=port[7], C=port[8], D=port[9])
        port_count = self.gate("write_port_count", "AND4x1" + L, A=port_zero, B=port_zero_b, C=port[0], D=port[1])
        count_address = self.gate("write_count_address", "AO22x1" + L,
                                  A1=address_pending, A2=held_count,
                                  B1=write_address_held, B2=port_count)

        # Judge the write as the slave does, without its reset
        address_ready = self.flop_output("u_axil_slave.awready_q")
        data_ready = self.flop_output("u_axil_slave.wready_q")
        have_address = self.gate("write_have_address", "OAI21xp5" + L, A1=address_ready,
                                 A2=self.inverted("port:s_axil_awvalid", "awvalid_n"), B=write_address_held)
        have_data = self.gate("write_have_data", "OAI21xp5" + L, A1=data_ready,
                              A2=self.inverted("port:s_axil_wvalid", "wvalid_n"), B=write_data_held)
        write_count_n = self.gate("write_count_n", "NAND3xp33" + L, A=have_address, B=have_data, C=count_address)

        # Answer OKAY to writes of 0x00C
        for bit in range(2):
            old = self.data_pin(f"u_axil_slave.bresp_q[{bit}]")
            self.rewires.append((old, self.gate(f"bresp_{bit}", "AND2x2" + L, A=write_count_n, B=f"old:{old}")))

    # Take the true value of a new register from an inverter that the copied
    # cones already hold, or add one
    def new_value(self, register, name):
        output = self.new_output(register)
        for cell, master, origin, connections in self.cells:
            if master.startswith("INVx") and connections.get("A") == output:
                return connections["Y"]
        return self.inverted(output, name)

    def inverted(self, spec, name):
        return self.gate(name, "INVx1_ASAP7_75t_L", A=spec)

    # The layout keeps the escaped names of the synthesized netlist with a
    # backslash before each bracket
    @staticmethod
    def layout_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def layout_spec(self, spec):
        kind, _, rest = spec.partition(":")
        if kind == "old":
            return "old:" + self.layout_spec(rest)
        return f"pin:{self.layout_name(rest)}" if kind == "pin" else spec

    def write_tcl(self, handle):
        handle.write("# ECO 1 cell list, written by eco/eco1_cones.py from the reference and released netlists\n")
        handle.write(f"# {len(self.flops)} registers, {len(self.cells)} gates, {len(self.rewires)} D pins edited\n\n")
        for name, master, clock, output, data in self.flops:
            handle.write(f"eco_register {{{self.layout_name(name)}}} {master} {clock} {output} "
                         f"{{{self.layout_spec(data)}}}\n")
        for name, master, origin, connections in self.cells:
            pins = " ".join(f"{pin} {{{self.layout_spec(spec)}}}" for pin, spec in connections.items())
            handle.write(f"eco_gate {name} {master} {{{pins}}}\n")
        for pin, spec in self.rewires:
            handle.write(f"eco_rewire {{{self.layout_spec(pin)}}} {{{self.layout_spec(spec)}}}\n")


def main():
    parser = argparse.ArgumentParser(description="List the cells that ECO 1 adds to a released layout.")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--released", required=True, help="released final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--out", required=True, help="Tcl cell list to write")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    plan = Plan(read_netlist(args.reference), read_netlist(args.released), outputs)
    plan.copy_new_registers()
    copied = len(plan.cells)
    plan.edit_responses()
    with open(args.out, "w") as handle:
        plan.write_tcl(handle)
    print(f"eco1_cones: {plan.reused} nets of the fan-in found in the released layout")
    print(f"eco1_cones: {len(plan.flops)} new registers with {copied} gates of fan-in, "
          f"{len(plan.cells) - copied} gates in front of {len(plan.rewires)} D pins")
    for name, master, clock, output, data in plan.flops:
        print(f"eco1_cones: register {name} ({master}, {clock})")


if __name__ == "__main__":
    main()
