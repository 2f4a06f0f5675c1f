#!/usr/bin/env python3
# Full obstruction covers for the abstract

import argparse
import os
import sys
from decimal import Decimal, InvalidOperation


class CoverError(Exception):
    pass


def say(text):
    print(f"lef cover: {text}", flush=True)


def decimal(token, number):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise CoverError(f"line {number}: expected a number, found {token!r}") from None


def text(value):
    shown = format(value.normalize(), "f")
    return "0" if shown in ("-0", "0") else shown


# Find the macro's size and origin and its one OBS section
def read_layout(lines):
    macros, size, origin, sections, closing, ended = [], None, (Decimal(0), Decimal(0)), [], None, False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["MACRO"] and len(fields) == 2:
            macros.append(fields[1])
        elif macros and fields == ["END", macros[-1]]:
            closing = number - 1
        elif fields[:1] == ["SIZE"]:
            if len(fields) != 5 or fields[2] != "BY" or fields[4] != ";" or size is not None:
                raise CoverError(f"line {number}: cannot read {line.strip()}")
            size = (decimal(fields[1], number), decimal(fields[3], number))
        elif fields[:1] == ["ORIGIN"]:
            if len(fields) != 4 or fields[3] != ";":
                raise CoverError(f"line {number}: cannot read {line.strip()}")
            origin = (decimal(fields[1], number), decimal(fields[2], number))
        elif fields == ["OBS"]:
            sections.append(number - 1)
        elif fields == ["END", "LIBRARY"]:
            ended = True
    if len(macros) != 1:
        raise CoverError(f"{len(macros)} MACRO statements, expected one")
    if size is None:
        raise CoverError("no SIZE")
    if len(sections) > 1:
        raise CoverError(f"{len(sections)} OBS sections")
    if closing is None or not ended:
        raise CoverError("no END of the macro or no END LIBRARY, the file is cut short")
    return size, origin, sections[0] if sections else None, closing


# Split the OBS section into layers with their lines
def read_obstructions(lines, start):
    layers, layer = {}, None
    index = start + 1
    while index < len(lines) and lines[index].split() != ["END"]:
        fields = lines[index].split()
        number = index + 1
        if not fields:
            pass
        elif fields[0] == "LAYER":
            if len(fields) != 3 or fields[2] != ";":
                raise CoverError(f"line {number}: cannot read {lines[index].strip()}")
            layer = fields[1]
            layers.setdefault(layer, [])
        elif fields[0] in ("RECT", "POLYGON"):
            if layer is None or fields[-1] != ";":
                raise CoverError(f"line {number}: cannot read {lines[index].strip()}")
            for token in fields[1:-1]:
                if token != "MASK":
                    decimal(token, number)
            layers[layer].append(lines[index])
        else:
            raise CoverError(f"line {number}: unexpected {fields[0]!r} in OBS")
        index += 1
    if index == len(lines):
        raise CoverError(f"line {start + 1}: OBS has no END")
    return layers, index


def main():
    parser = argparse.ArgumentParser(description="Replace the obstructions of the listed layers by the whole macro.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--drop-layers", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        with open(arguments.lef) as source:
            lines = source.readlines()
        size, origin, start, closing = read_layout(lines)
        both = sorted(set(arguments.layers) & set(arguments.drop_layers))
        if both:
            raise CoverError(f"layer {both[0]} is both covered and dropped")
        if start is None:
            layers, start, end = {}, closing, closing - 1
        else:
            layers, end = read_obstructions(lines, start)
        corners = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
        cover = " ".join(text(value) for value in corners)

        # Write the covers first, then the kept layers as they were
        section = ["  OBS\n"]
        for layer in arguments.layers:
            section += [f"    LAYER {layer} ;\n", f"     RECT  {cover} ;\n"]
            count = len(layers.get(layer, []))
            say(f"{layer}: {count:,} rectangle{'' if count == 1 else 's'} replaced by {cover}")
        for layer, shapes in layers.items():
            if layer in arguments.layers:
                continue
            if layer in arguments.drop_layers:
                say(f"{layer}: {len(shapes):,} rectangles dropped")
                continue
            section += [f"    LAYER {layer} ;\n"] + shapes
            say(f"{layer}: {len(shapes):,} rectangles kept")
        section.append("  END\n")

        # Put the section where the old one stood, or before the macro's END
        lines[start:end + 1] = section
        partial = arguments.output + ".part"
        with open(partial, "w") as target:
            target.writelines(lines)
        os.replace(partial, arguments.output)
    except (OSError, CoverError) as error:
        say(f"ERROR {error}")
        return 2
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
