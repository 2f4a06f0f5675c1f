#!/usr/bin/env python3
# Pin side and order check between two abstracts

import argparse
import re
import sys
import traceback
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')
EDGES = ("left", "right", "top", "bottom")
NAMED_SECTIONS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
KEYWORD_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}
SHOWN = 3
LINES = []


class ParseError(Exception):
    pass


def say(text):
    line = f"pin order: {text}"
    print(line, flush=True)
    LINES.append(line)


def microns(value):
    text = f"{value:f}"
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def listed(names):
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# Split a LEF file into tokens and walk them
class Tokens:
    def __init__(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error.strerror}") from None
        except UnicodeDecodeError:
            raise ParseError(f"{path} is not a text file") from None
        self.path = path
        self.items = [token for token in TOKEN.findall(text) if not token.startswith("#")]
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def peek(self, offset=0):
        if self.index + offset >= len(self.items):
            raise ParseError(f"{self.path}: unexpected end of file")
        return self.items[self.index + offset]

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.next())
        self.index += 1
        if not words:
            raise ParseError(f"{self.path}: empty statement")
        return words

    def skip_to_end(self, name):
        while self.next() != "END" or self.peek() != name:
            pass
        self.index += 1

    def number(self, text):
        try:
            value = Decimal(text)
        except InvalidOperation:
            raise ParseError(f"{self.path}: expected a number, found {text!r}") from None
        if not value.is_finite():
            raise ParseError(f"{self.path}: expected a number, found {text!r}")
        return value


# Read the one MACRO of an abstract: size, origin and pin shapes
def read_abstract(path):
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        keyword = tokens.next()
        if keyword == "END" and not tokens.done() and tokens.peek() == "LIBRARY":
            break
        if keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        elif keyword in NAMED_SECTIONS:
            tokens.skip_to_end(tokens.next())
        elif keyword in KEYWORD_SECTIONS:
            tokens.skip_to_end(keyword)
        else:
            while tokens.next() != ";":
                pass
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} MACRO statements, expected one")
    macro = macros[0]
    if macro["size"] is None:
        raise ParseError(f"{path}: MACRO {macro['name']} has no SIZE")
    if min(macro["size"]) <= 0:
        raise ParseError(f"{path}: SIZE {' BY '.join(microns(value) for value in macro['size'])}")
    macro["pins"] = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not macro["pins"]:
        raise ParseError(f"{path}: no pins besides power and ground")

    # Shift the shapes by ORIGIN so that the outline runs from 0 0 to SIZE
    shift_x, shift_y = macro["origin"]
    for pin in macro["pins"].values():
        pin["shapes"] = [(layer, (x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y))
                         for layer, (x1, y1, x2, y2) in pin["shapes"]]
    return macro


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        keyword = tokens.peek()
        if keyword == "PIN":
            tokens.index += 1
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                raise ParseError(f"{tokens.path}: pin {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif keyword in ("OBS", "DENSITY"):
            tokens.index += 1
            while tokens.peek() != "END":
                tokens.statement()
            tokens.index += 1
        else:
            words = tokens.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"{tokens.path}: cannot read {' '.join(words)}")
                macro["size"] = (tokens.number(words[1]), tokens.number(words[3]))
            elif words[0] == "ORIGIN":
                if len(words) != 3:
                    raise ParseError(f"{tokens.path}: cannot read {' '.join(words)}")
                macro["origin"] = (tokens.number(words[1]), tokens.number(words[2]))
    tokens.index += 2
    return macro


# Read a pin's use and the bounding box of each RECT and POLYGON in its ports
def read_pin(tokens, name):
    pin = {"use": "SIGNAL", "shapes": []}
    layer = None
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        if tokens.peek() in ("PORT", "END"):
            tokens.index += 1
            layer = None
            continue
        words = tokens.statement()
        if words[0] == "USE" and len(words) == 2:
            pin["use"] = words[1].upper()
        elif words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if layer is None:
                raise ParseError(f"{tokens.path}: pin {name} has a {words[0]} before any LAYER")
            if (words[0] == "RECT" and len(values) != 4) or len(values) < 4 or len(values) % 2:
                raise ParseError(f"{tokens.path}: pin {name}: cannot read {' '.join(words)}")
            numbers = [tokens.number(value) for value in values]
            xs, ys = numbers[0::2], numbers[1::2]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))

        # Refuse via shapes rather than place a pin without them
        elif words[0] == "VIA":
            raise ParseError(f"{tokens.path}: pin {name} has a VIA shape, which this check does not read")
    tokens.index += 2
    return pin


# Put each pin on the one edge its shapes touch, in order along that edge
def place_pins(macro, label, faults):
    width, height = macro["size"]
    edges = {edge: [] for edge in EDGES}
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            faults.append(f"{label} pin {name} has no shape")
            continue
        touching = {}
        for layer, box in pin["shapes"]:
            x1, y1, x2, y2 = box
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                faults.append(f"{label} pin {name} reaches outside the outline on {layer} "
                              f"({' '.join(microns(value) for value in box)})")
            for edge, touches in (("left", x1 <= 0), ("right", x2 >= width),
                                  ("top", y2 >= height), ("bottom", y1 <= 0)):
                if touches:
                    touching.setdefault(edge, []).append((layer, box))
        if len(touching) != 1:
            where = " and ".join(edge for edge in EDGES if edge in touching) or "no"
            faults.append(f"{label} pin {name} touches {where} edge{'s' if len(touching) > 1 else ''}")
            continue
        edge, shapes = touching.popitem()
        low_side, high_side = (0, 2) if edge in ("top", "bottom") else (1, 3)
        spans = [(layer, box[low_side], box[high_side]) for layer, box in shapes]
        low, high = min(span[1] for span in spans), max(span[2] for span in spans)
        edges[edge].append({"name": name, "centre": (low + high) / 2, "spans": spans})
    for pins in edges.values():
        pins.sort(key=lambda pin: (pin["centre"], pin["name"]))
    return edges


# Find derived pins on one edge whose shapes share a layer and overlap or abut
def overlaps(pins):
    found = []
    for index, first in enumerate(pins):
        for second in pins[index + 1:]:
            for layer, low, high in first["spans"]:
                if any(layer == other_layer and other_low <= high and low <= other_high
                       for other_layer, other_low, other_high in second["spans"]):
                    found.append(f"{first['name']} and {second['name']} on {layer}")
                    break
    return found


def compare(released, derived):
    faults = []
    released_edges = place_pins(released, "released", faults)
    derived_edges = place_pins(derived, "derived", faults)

    # Compare the pin names
    missing = sorted(set(released["pins"]) - set(derived["pins"]))
    extra = sorted(set(derived["pins"]) - set(released["pins"]))
    if missing:
        faults.append(f"{len(missing)} released pins missing from the derived abstract: {listed(missing)}")
    if extra:
        faults.append(f"{len(extra)} derived pins not in the released abstract: {listed(extra)}")

    # Compare each pin's edge
    released_side = {pin["name"]: edge for edge, pins in released_edges.items() for pin in pins}
    derived_side = {pin["name"]: edge for edge, pins in derived_edges.items() for pin in pins}
    for name in sorted(set(released_side) & set(derived_side)):
        if released_side[name] != derived_side[name]:
            faults.append(f"pin {name} is on the {derived_side[name]} edge, released on the {released_side[name]}")

    # Compare each edge's sequence and look at the derived spacing
    for edge in EDGES:
        old = [pin["name"] for pin in released_edges[edge]]
        new = [pin["name"] for pin in derived_edges[edge]]
        pins = derived_edges[edge]
        clashes = overlaps(pins)
        verdict = "PASS" if old == new and not clashes else "FAIL"
        say(f"{edge}: {len(new)} pins, released {len(old)}, {verdict}")
        if old != new:
            part = next(index for index in range(max(len(old), len(new)))
                        if index >= len(old) or index >= len(new) or old[index] != new[index])
            first_old = old[part] if part < len(old) else "none"
            first_new = new[part] if part < len(new) else "none"
            faults.append(f"{edge} edge order parts at position {part + 1}: released {first_old}, derived {first_new}")
            say(f"  FAIL order parts at position {part + 1}: released {first_old}, derived {first_new}")
            only_old = [name for name in old if name not in new]
            only_new = [name for name in new if name not in old]
            if only_old:
                say(f"  FAIL only in the released {edge} edge: {listed(only_old)}")
            if only_new:
                say(f"  FAIL only in the derived {edge} edge: {listed(only_new)}")
        for clash in clashes:
            faults.append(f"derived pins {clash} overlap on the {edge} edge")
            say(f"  FAIL derived pins {clash} overlap or abut")
        if pins:
            say(f"  derived span {microns(pins[0]['centre'])} to {microns(pins[-1]['centre'])} um "
                f"({pins[0]['name']} to {pins[-1]['name']})")
        if len(pins) > 1:
            pitch, left, right = min(((second["centre"] - first["centre"], first["name"], second["name"])
                                      for first, second in zip(pins, pins[1:])), key=lambda pair: pair[0])
            say(f"  derived least pitch {microns(pitch)} um ({left}, {right})")
    return faults


def write_report(path):
    try:
        with open(path, "w") as target:
            target.write("\n".join(LINES) + "\n")
    except OSError as error:
        print(f"pin order: ERROR cannot write {path}: {error.strerror}", flush=True)
        return False
    return True


def run(arguments):
    try:
        released = read_abstract(arguments.released)
        say(f"released {arguments.released}: MACRO {released['name']} {microns(released['size'][0])} x "
            f"{microns(released['size'][1])} um, {len(released['pins'])} signal pins")
        derived = read_abstract(arguments.derived)
        say(f"derived {arguments.derived}: MACRO {derived['name']} {microns(derived['size'][0])} x "
            f"{microns(derived['size'][1])} um, {len(derived['pins'])} signal pins")
        faults = compare(released, derived)
    except ParseError as error:
        say(f"ERROR {error}")
        say("FAIL cannot run")
        return 2
    except Exception:
        traceback.print_exc()
        say("FAIL crashed")
        return 2
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    say("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold a derived abstract's pin edges and order to the released one.")
    parser.add_argument("--released", required=True)
    parser.add_argument("--derived", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    status = run(arguments)
    if arguments.report and not write_report(arguments.report):
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
