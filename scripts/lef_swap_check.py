#!/usr/bin/env python3
# Abstract swap check between two grades

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


class ParseError(Exception):
    pass


def say(text):
    print(f"lef swap: {text}", flush=True)


# Read a block abstract: its size, origin and pins
def read_abstract(path):
    try:
        with open(path) as source:
            tokens = [token for token in TOKEN.findall(source.read()) if not token.startswith("#")]
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}") from None

    macros = [index for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} MACRO statements, expected one")
    index = macros[0] + 2
    block = {"name": tokens[macros[0] + 1], "size": None, "origin": (0.0, 0.0), "pins": {}}

    def statement():
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        if index >= len(tokens):
            raise ParseError(f"{path}: statement without ';' after {' '.join(tokens[start:start + 4])}")
        index += 1
        return tokens[start:index - 1]

    def number(text):
        try:
            return float(text)
        except ValueError:
            raise ParseError(f"{path}: expected a number, found {text!r}") from None

    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1] == block["name"]:
            break
        if token == "PIN":
            name = tokens[index + 1]
            index += 2
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] in ("PORT", "END"):
                    index += 1
                    continue
                words = statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise ParseError(f"{path}: pin {name} has a RECT before any LAYER")
                    pin["shapes"].append((layer, tuple(round(number(value) * 1000) for value in words[1:5])))
            index += 2
            if name in block["pins"]:
                raise ParseError(f"{path}: pin {name} appears twice")
            block["pins"][name] = pin
        elif token == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        else:
            words = statement()
            if words[0] == "SIZE":
                block["size"] = (number(words[1]), number(words[3]))
            elif words[0] == "ORIGIN":
                block["origin"] = (number(words[1]), number(words[2]))
    if block["size"] is None:
        raise ParseError(f"{path}: no SIZE")
    if not block["pins"]:
        raise ParseError(f"{path}: no pins")
    return block


def compare(released, grade):
    faults = []
    if released["size"] != grade["size"]:
        faults.append(f"size {grade['size'][0]} x {grade['size'][1]}, released {released['size'][0]} x {released['size'][1]}")
    if released["origin"] != grade["origin"]:
        faults.append(f"origin {grade['origin']}, released {released['origin']}")
    for name in sorted(set(released["pins"]) | set(grade["pins"])):
        if name not in grade["pins"]:
            faults.append(f"pin {name} is released but not in the grade's abstract")
            continue
        if name not in released["pins"]:
            faults.append(f"pin {name} is in the grade's abstract but not released")
            continue
        old, new = released["pins"][name], grade["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                faults.append(f"pin {name} {field} {new[field]}, released {old[field]}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            faults.append(f"pin {name} shapes {sorted(new['shapes'])}, released {sorted(old['shapes'])} (nm)")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold a grade's abstract to the released one.")
    parser.add_argument("--released", required=True)
    parser.add_argument("--grade", required=True)
    arguments = parser.parse_args()
    try:
        released = read_abstract(arguments.released)
        grade = read_abstract(arguments.grade)
    except ParseError as error:
        say(f"ERROR {error}")
        return 2
    signals = sum(1 for pin in released["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    say(f"released {arguments.released}: {len(released['pins'])} pins, {signals} of them signals")
    say(f"grade {arguments.grade}: {len(grade['pins'])} pins")
    faults = compare(released, grade)
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} differences")
        return 1
    say(f"PASS size, origin and every pin's direction, use, layer and rectangle agree ({len(released['pins'])} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
