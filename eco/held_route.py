#!/usr/bin/env python3
# Held-net routing of a metal-only ECO: scratch DEF, splice and check

import argparse
import os
import re
import sys

TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
UPPER_LAYER = "M6"
WIRING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_KEYS = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP")
HEADER_KEYS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
               "FIXEDBUMP": 0, "FREQUENCY": 1, "XTALK": 1, "SHIELDNET": 1}
LEF_BLOCKS = ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "UNITS", "SPACING", "ARRAY")
WIRING_AT = re.compile(r"(?<=\s)\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)(?=\s)")
PLUS_KEY = re.compile(r"(?<=\s)\+\s+(\S+)")
RULE = re.compile(r"(?<=\s)\+\s+NONDEFAULTRULE\s+(\S+)")


class DefError(Exception):
    pass


def read_lines(path):
    # latin-1 keeps every byte, so a file written back is byte for byte the same
    with open(path, encoding="latin-1", newline="") as file:
        return file.read().splitlines(keepends=True)


def write_lines(path, lines):
    with open(path, "w", encoding="latin-1", newline="") as file:
        file.writelines(lines)


def read_names(path):
    names = []
    with open(path) as file:
        for line in file:
            name = line.split("#")[0].strip()
            if name:
                names.append(name)
    if len(set(names)) != len(names):
        raise DefError("%s names a net twice" % path)
    return names


def tech_lef_path(path):
    if path:
        return path
    if "FLOW_HOME" not in os.environ:
        raise DefError("give --tech-lef or set FLOW_HOME")
    return os.path.join(os.environ["FLOW_HOME"], TECH_LEF)


class Tech:
    """Layer order, default wire widths and tech via layers from a technology LEF."""

    def __init__(self, path):
        self.order = {}
        self.width_um = {}
        self.routing = set()
        self.via_layers = {}
        block = None
        for raw in read_lines(path):
            tokens = raw.split("#")[0].split()
            if not tokens:
                continue
            if block is None:
                if tokens[0] == "LAYER" and len(tokens) == 2:
                    block = ("LAYER", tokens[1])
                    self.order[tokens[1]] = len(self.order)
                elif tokens[0] == "VIA" and len(tokens) >= 2:
                    block = ("VIA", tokens[1])
                    self.via_layers[tokens[1]] = set()
                elif tokens[0] in LEF_BLOCKS:
                    block = ("SKIP", tokens[1] if len(tokens) > 1 else tokens[0])
                continue
            if tokens[0] == "END" and len(tokens) == 2 and tokens[1] == block[1]:
                block = None
            elif block[0] == "LAYER" and tokens[0] == "TYPE" and tokens[1] == "ROUTING":
                self.routing.add(block[1])
            elif block[0] == "LAYER" and tokens[0] == "WIDTH" and len(tokens) == 3 and tokens[2] == ";":
                self.width_um.setdefault(block[1], float(tokens[1]))
            elif block[0] == "VIA" and tokens[0] == "LAYER":
                self.via_layers[block[1]].add(tokens[1])
            elif block[0] == "VIA" and tokens[0] == "LAYERS":
                self.via_layers[block[1]].update(tokens[1:4])
        if UPPER_LAYER not in self.order:
            raise DefError("%s has no layer %s" % (path, UPPER_LAYER))

    def is_upper(self, layer):
        return layer in self.order and self.order[layer] >= self.order[UPPER_LAYER]


class Design:
    """A DEF file as lines, with its sections and the entries of its nets."""

    def __init__(self, path, tech):
        self.path = path
        self.tech = tech
        self.lines = read_lines(path)
        self.sections = {}
        for index, line in enumerate(self.lines):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS") and len(tokens) == 3 and tokens[2] == ";":
                self.sections[tokens[0]] = [index, None]
            elif tokens[0] == "END" and len(tokens) == 2 and tokens[1] in self.sections:
                self.sections[tokens[1]][1] = index
            elif tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                self.units = int(tokens[3])
        for name in ("SPECIALNETS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise DefError("%s has no complete %s section" % (path, name))
        self.via_layers = dict(tech.via_layers)
        self.via_layers.update(self.read_vias())
        self.rules = self.read_rules()
        self.upper = {layer for layer in tech.order if tech.is_upper(layer)}
        self.upper |= {via for via, layers in self.via_layers.items() if any(tech.is_upper(layer) for layer in layers)}
        self.nets = self.read_entries("NETS")
        self.net_index = {}
        for number, entry in enumerate(self.nets):
            if entry.name in self.net_index:
                raise DefError("%s has net %s twice" % (path, entry.name))
            self.net_index[entry.name] = number

    def section_lines(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def read_vias(self):
        layers = {}
        for statement in " ".join(self.section_lines("VIAS")).split(" ;"):
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            found = set()
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    found.update(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                    found.add(tokens[index + 1])
            layers[tokens[1]] = found
        return layers

    def read_rules(self):
        rules = {}
        name = None
        for line in self.section_lines("NONDEFAULTRULES"):
            tokens = line.split()
            if len(tokens) >= 2 and tokens[0] == "-":
                name = tokens[1]
                rules[name] = {}
            for index, token in enumerate(tokens):
                if token == "LAYER" and tokens[index + 2:index + 3] == ["WIDTH"] and name:
                    rules[name][tokens[index + 1]] = int(tokens[index + 3])
        return rules

    def read_entries(self, section):
        start, end = self.sections[section]
        entries = []
        first = None
        for index in range(start + 1, end):
            tokens = self.lines[index].split()
            if not tokens:
                continue
            if first is None:
                if tokens[0] != "-":
                    raise DefError("%s line %d: expected a net entry" % (self.path, index + 1))
                first = index
            if tokens[-1] == ";":
                entries.append(Entry(self, first, index + 1, section == "NETS"))
                first = None
        if first is not None:
            raise DefError("%s: the last entry of %s has no end" % (self.path, section))
        return entries

    def width(self, layer, rule):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.tech.routing or layer not in self.tech.width_um:
            raise DefError("layer %s has no default width" % layer)
        return int(round(self.tech.width_um[layer] * self.units))

    def other_layer(self, via, layer):
        if via not in self.via_layers:
            raise DefError("via %s is defined neither in the LEF nor in the DEF" % via)
        metals = [name for name in self.via_layers[via] if name in self.tech.routing]
        others = [name for name in metals if name != layer]
        if layer not in metals or len(others) != 1:
            raise DefError("via %s does not leave layer %s" % (via, layer))
        return others[0]


class Entry:
    """One net of the NETS section: its lines, header, wiring and shapes."""

    def __init__(self, design, first, last, regular=True):
        self.design = design
        self.first = first
        self.last = last
        self.text = "".join(design.lines[first:last])
        self.name = self.text.split(None, 2)[1]
        if not regular:
            return
        body = self.text.rstrip()
        if not body.endswith(";"):
            raise DefError("net %s: entry does not end with ;" % self.name)
        body = body[:-1].rstrip()
        wiring = WIRING_AT.search(body)
        self.header = body[:wiring.start()].rstrip() if wiring else body
        self.wiring = body[wiring.start():] if wiring else ""
        for key in PLUS_KEY.findall(self.wiring):
            if key not in WIRING_KEYS:
                raise DefError("net %s: %s after its wiring is not handled" % (self.name, key))
        rule = RULE.search(self.header)
        self.rule = rule.group(1) if rule else None
        self._shapes = None
        tokens = self.header.split()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 == len(tokens):
                raise DefError("net %s: unexpected %s in its header" % (self.name, tokens[index]))
            key = tokens[index + 1]
            if key == "PROPERTY":
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            elif key in HEADER_KEYS:
                index += 2 + HEADER_KEYS[key]
            else:
                raise DefError("net %s: + %s in its header is not handled" % (self.name, key))

    def connections(self):
        header = self.header.split()
        found = []
        index = 2
        while index < len(header) and header[index] == "(":
            close = header.index(")", index)
            found.append(tuple(header[index + 1:index + 3]))
            index = close + 1
        return sorted(found)

    def properties(self):
        header = self.header.split()
        index = 2
        while index < len(header) and header[index] == "(":
            index = header.index(")", index) + 1
        return header[index:]

    def shapes(self):
        """Wires as ('W', layer, x1, y1, x2, y2) and vias as ('V', via, layer, x, y), as the database sees them."""
        if self._shapes is None:
            self._shapes = decode_wiring(self.design, self.name, self.rule, self.wiring.split())
        return self._shapes


def point(tokens, index, prev):
    """Read ( x y [ext] ) at index; return x, y, ext or None, and the index after it."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError("bad point %s" % " ".join(tokens[index:close + 1]))
    x = prev[0] if values[0] == "*" else int(values[0])
    y = prev[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return x, y, ext, close + 1


def segment(layer, dw, prev, cur):
    """Rectangle of a regular wire from prev to cur: half-width ends unless an extension is given."""
    (x1, y1, e1), (x2, y2, e2) = prev, cur
    e1 = dw if e1 is None else e1
    e2 = dw if e2 is None else e2
    if x1 == x2 and y1 != y2:
        low, high = (y1 - e1, y2 + e2) if y2 > y1 else (y2 - e2, y1 + e1)
        return ("W", layer, x1 - dw, low, x1 + dw, high)
    if y1 == y2 and x1 != x2:
        low, high = (x1 - e1, x2 + e2) if x2 > x1 else (x2 - e2, x1 + e1)
        return ("W", layer, low, y1 - dw, high, y1 + dw)
    raise DefError("segment (%d %d) (%d %d) is not a straight line" % (x1, y1, x2, y2))


def decode_wiring(design, name, rule, tokens):
    shapes = []
    index = 0
    layer = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRING_KEYS:
            if tokens[index + 1] == "NOSHIELD":
                raise DefError("net %s: NOSHIELD wiring is not handled" % name)
            index += 2
        elif token == "NEW":
            index += 1
        else:
            raise DefError("net %s: unexpected %s in wiring" % (name, token))
        layer = tokens[index]
        index += 1
        # The width: the net's rule, else the layer's; TAPER drops the rule
        path_rule = rule
        has_rule = rule is not None and layer in design.rules.get(rule, {})
        if tokens[index] == "TAPER":
            path_rule, has_rule = None, False
            index += 1
        elif tokens[index] == "TAPERRULE":
            path_rule = tokens[index + 1]
            has_rule = layer in design.rules.get(path_rule, {})
            index += 2
        if tokens[index] in ("STYLE", "MASK", "VIRTUAL"):
            raise DefError("net %s: %s in wiring is not handled" % (name, tokens[index]))
        dw = design.width(layer, path_rule) >> 1
        prev = None
        while index < len(tokens) and tokens[index] != "NEW" and tokens[index] != "+":
            token = tokens[index]
            if token == "(":
                base = prev if prev is not None else (None, None, None)
                x, y, ext, index = point(tokens, index, base)
                if prev is not None:
                    shapes.append(segment(layer, dw, prev, (x, y, ext)))
                prev = (x, y, ext)
            elif token == "RECT":
                if prev is None:
                    raise DefError("net %s: RECT without a point" % name)
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                shapes.append(("W", layer, prev[0] + dx1, prev[1] + dy1, prev[0] + dx2, prev[1] + dy2))
                index = close + 1
            elif token in ("MASK", "VIRTUAL", "DO"):
                raise DefError("net %s: %s in wiring is not handled" % (name, token))
            else:
                if prev is None:
                    raise DefError("net %s: via %s without a point" % (name, token))
                shapes.append(("V", token, layer, prev[0], prev[1]))
                layer = design.other_layer(token, layer)
                if not has_rule:
                    dw = design.width(layer, None) >> 1
                prev = (prev[0], prev[1], None)
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise DefError("net %s: a turned via is not handled" % name)
    return shapes


def is_upper(design, shape):
    return shape[1] in design.upper


def special_statement(shape):
    """The shape as one special wiring statement that the reader turns into the same rectangle."""
    if shape[0] == "V":
        _, via, layer, x, y = shape
        return "%s 0 ( %d %d ) %s" % (layer, x, y, via)
    _, layer, x1, y1, x2, y2 = shape
    dx, dy = x2 - x1, y2 - y1
    if dy % 2 == 0 and (dy <= dx or dx % 2):
        return "%s %d ( %d %d ) ( %d %d )" % (layer, dy, x1, y1 + dy // 2, x2, y1 + dy // 2)
    if dx % 2 == 0:
        return "%s %d ( %d %d ) ( %d %d )" % (layer, dx, x1 + dx // 2, y1, x1 + dx // 2, y2)
    raise DefError("rectangle %s has no even side, so no special wire draws it" % (shape,))


def special_entry(entry):
    """A NETS entry as a SPECIALNETS entry with the same connections and shapes."""
    tokens = entry.header.split()
    keep = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        keep.extend(tokens[index:close + 1])
        index = close + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError("net %s: unexpected %s in its header" % (entry.name, tokens[index]))
        stop = index + 1
        while stop < len(tokens) and tokens[stop] != "+":
            stop += 1
        key = tokens[index + 1]
        if key in SPECIAL_KEYS:
            keep.extend(tokens[index:stop])
        elif key not in ("NONDEFAULTRULE",):
            raise DefError("net %s: %s has no place in a special net" % (entry.name, key))
        index = stop
    lines = ["    - %s %s" % (entry.name, " ".join(keep))]
    shapes = entry.shapes()
    for number, shape in enumerate(shapes):
        lines.append("      %s %s" % ("+ ROUTED" if number == 0 else "NEW", special_statement(shape)))
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def scratch(args):
    tech = Tech(tech_lef_path(args.tech_lef))
    design = Design(args.def_file, tech)
    changed = read_names(args.nets)
    missing = [name for name in changed if name not in design.net_index]
    if missing:
        raise DefError("nets not in %s: %s" % (args.def_file, " ".join(missing)))
    changed_set = set(changed)
    held = []
    kept = []
    wires = 0
    vias = 0
    for entry in design.nets:
        if entry.name in changed_set:
            if entry.wiring:
                print("scratch: net %s still has wiring, which the scratch DEF leaves out" % entry.name)
            kept.append(entry.header + " ;\n")
            continue
        shapes = entry.shapes()
        wires += sum(1 for shape in shapes if shape[0] == "W")
        vias += sum(1 for shape in shapes if shape[0] == "V")
        held.append(special_entry(entry))
    start, end = design.sections["SPECIALNETS"]
    power = design.read_entries("SPECIALNETS")
    nets_start, nets_end = design.sections["NETS"]
    out = design.lines[:start]
    out.append("SPECIALNETS %d ;\n" % (len(power) + len(held)))
    out.extend(design.lines[start + 1:end])
    out.extend(held)
    out.extend(design.lines[end:nets_start])
    out.append("NETS %d ;\n" % len(kept))
    out.extend(kept)
    out.extend(design.lines[nets_end:])
    write_lines(args.out, out)
    print("scratch: %d nets held as special nets (%d wires, %d vias), %d nets left to route, %d power nets kept"
          % (len(held), wires, vias, len(kept), len(power)))
    return 0


def splice(args):
    tech = Tech(tech_lef_path(args.tech_lef))
    patched = Design(args.patched, tech)
    routed = Design(args.routed, tech)
    changed = read_names(args.nets)
    replaced = {}
    problems = []
    for name in changed:
        if name not in patched.net_index:
            problems.append("net %s is not in %s" % (name, args.patched))
            continue
        if name not in routed.net_index:
            problems.append("net %s is not a net of %s" % (name, args.routed))
            continue
        old = patched.nets[patched.net_index[name]]
        new = routed.nets[routed.net_index[name]]
        if old.connections() != new.connections():
            problems.append("net %s connects other pins in %s" % (name, args.routed))
        if not new.wiring:
            problems.append("net %s has no wiring in %s" % (name, args.routed))
            continue
        upper = [shape for shape in new.shapes() if is_upper(routed, shape)]
        if upper:
            problems.append("net %s has %d shapes on %s or above" % (name, len(upper), UPPER_LAYER))
        if old.wiring:
            print("splice: net %s has wiring in %s, which the routed wiring replaces" % (name, args.patched))
        replaced[old.first] = (old, new)
    if problems:
        for problem in problems:
            print("splice: " + problem)
        return 1
    out = []
    index = 0
    while index < len(patched.lines):
        if index in replaced:
            old, new = replaced[index]
            ending = "\r\n" if old.text.endswith("\r\n") else "\n"
            wiring = ending.join(new.wiring.splitlines())
            out.append(old.header + ending + "      " + wiring + " ;" + ending)
            index = old.last
        else:
            out.append(patched.lines[index])
            index += 1
    write_lines(args.out, out)
    print("splice: wiring of %d nets copied from %s into %s" % (len(replaced), args.routed, args.out))
    return 0


def outside_nets(design):
    start, end = design.sections["NETS"]
    return design.lines[:start], design.lines[end:]


def check(args):
    tech = Tech(tech_lef_path(args.tech_lef))
    ref = Design(args.ref, tech)
    final = Design(args.final, tech)
    changed = set(read_names(args.nets))
    removed = set(read_names(args.removed)) if args.removed else set()
    unloaded = set(read_names(args.unloaded)) if args.unloaded else set()
    faults = []

    # Everything outside the nets, power and special nets among it, stays the same
    for part, (old, new) in zip(("before NETS", "after NETS"), zip(outside_nets(ref), outside_nets(final))):
        if old != new:
            count = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
            faults.append("%d lines %s differ (%s against %s)" % (count, part, args.final, args.ref))
    special_upper = 0
    for entry in ref.read_entries("SPECIALNETS"):
        for line in entry.text.splitlines():
            tokens = set(line.split())
            layers = set().union(*(ref.via_layers[token] for token in tokens if token in ref.via_layers), tokens)
            if any(tech.is_upper(layer) for layer in layers):
                special_upper += 1

    names = set(ref.net_index) | set(final.net_index)
    for name in sorted(names - set(ref.net_index) - changed):
        faults.append("net %s is only in %s" % (name, args.final))
    for name in sorted(names - set(final.net_index) - removed):
        faults.append("net %s is only in %s" % (name, args.ref))
    for name in sorted(removed & set(final.net_index)):
        faults.append("removed net %s is still in %s" % (name, args.final))
    for name in sorted(removed - set(ref.net_index)):
        faults.append("removed net %s is not in %s" % (name, args.ref))
    for name in sorted(removed):
        if name in ref.net_index and any(is_upper(ref, shape) for shape in ref.nets[ref.net_index[name]].shapes()):
            faults.append("removed net %s had wiring on %s or above" % (name, UPPER_LAYER))
    for name in sorted(changed - names):
        faults.append("changed net %s is in neither file" % name)

    differ = []
    other = []
    upper_counts = {}
    upper_compared = 0
    for name in sorted(set(ref.net_index) & set(final.net_index)):
        old = ref.nets[ref.net_index[name]]
        new = final.nets[final.net_index[name]]
        same_text = old.text == new.text
        old_upper = sorted(shape for shape in old.shapes() if is_upper(ref, shape))
        new_upper = old_upper if same_text else sorted(shape for shape in new.shapes() if is_upper(final, shape))
        upper_compared += len(old_upper)
        for shape in old_upper:
            key = shape[1] if shape[0] == "W" else "via " + "-".join(sorted(ref.via_layers[shape[1]], key=tech.order.get))
            upper_counts[key] = upper_counts.get(key, 0) + 1
        if old_upper != new_upper:
            gone = len([shape for shape in old_upper if shape not in new_upper])
            added = len([shape for shape in new_upper if shape not in old_upper])
            faults.append("net %s: shapes on %s and above changed (%d gone, %d new)" % (name, UPPER_LAYER, gone, added))
        if name in changed:
            if new_upper:
                faults.append("changed net %s has %d wires or vias on %s or above" % (name, len(new_upper), UPPER_LAYER))
            if not new.wiring:
                faults.append("changed net %s has no wiring in %s" % (name, args.final))
        if name in unloaded:
            if new.wiring:
                faults.append("unloaded net %s still has wiring in %s" % (name, args.final))
            if old_upper:
                faults.append("unloaded net %s had wiring on %s or above" % (name, UPPER_LAYER))
            continue
        if same_text:
            continue
        if old.wiring != new.wiring or sorted(old.shapes()) != sorted(new.shapes()):
            differ.append(name)
        if old.header != new.header:
            other.append(name)

    print("check: %s against %s" % (args.final, args.ref))
    print("check: %d nets compared, %d changed nets named, %d removed" % (len(names), len(changed), len(removed)))
    print("check: %d shapes on %s and above compared net by net: %s" % (
        upper_compared, UPPER_LAYER, ", ".join("%s %d" % item for item in sorted(upper_counts.items())) or "none"))
    print("check: %d lines of special nets on %s and above compared as text" % (special_upper, UPPER_LAYER))
    print("check: %d nets with other wiring: %s" % (len(differ), " ".join(differ[:40]) + (" ..." if len(differ) > 40 else "")))
    for name in differ:
        if name not in changed:
            faults.append("net %s is not a changed net but its wiring differs" % name)
    for name in other:
        if name not in changed:
            faults.append("net %s is not a changed net but its connections or properties differ" % name)
    same = sorted(changed & set(final.net_index) - set(differ))
    if same:
        print("check: %d changed nets have the same wiring as in %s: %s" % (len(same), args.ref, " ".join(same)))
    for fault in faults:
        print("check: FAIL " + fault)
    print("check: %s (%d faults)" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Route the nets of a metal-only ECO around all other wiring held as special nets")
    parser.add_argument("--tech-lef", help="technology LEF (default: $FLOW_HOME/%s)" % TECH_LEF)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("scratch", help="write the scratch DEF: every net but the changed ones held as a special net")
    one.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    one.add_argument("--nets", required=True, help="file of changed nets, one a line")
    one.add_argument("--out", required=True)
    two = commands.add_parser("splice", help="copy the changed nets' wiring from the routed scratch DEF into the patched DEF")
    two.add_argument("--patched", required=True)
    two.add_argument("--routed", required=True, help="DEF written by the scratch session")
    two.add_argument("--nets", required=True)
    two.add_argument("--out", required=True)
    three = commands.add_parser("check", help="compare a final DEF with the patched or original DEF")
    three.add_argument("--ref", required=True, help="patched DEF, or the routed DEF before the ECO")
    three.add_argument("--final", required=True)
    three.add_argument("--nets", required=True)
    three.add_argument("--removed", help="file of nets that the ECO removes, one a line")
    three.add_argument("--unloaded", help="file of nets that lose their loads and their wiring, one a line")
    args = parser.parse_args()
    try:
        return {"scratch": scratch, "splice": splice, "check": check}[args.command](args)
    except DefError as error:
        print("%s: error: %s" % (args.command, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
