#!/usr/bin/env python3
# Bad copies of the abstract

import argparse
import os
import sys


class EditError(Exception):
    pass


def say(text):
    print(f"lef bad: {text}", flush=True)


def microns(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


# Find the lines of one pin, from PIN to its END
def pin_span(lines, pin):
    start = [index for index, line in enumerate(lines) if line.split() == ["PIN", pin]]
    if len(start) != 1:
        raise EditError(f"pin {pin} appears {len(start)} times")
    for index in range(start[0] + 1, len(lines)):
        if lines[index].split() == ["END", pin]:
            return start[0], index
    raise EditError(f"pin {pin} has no END")


def first_in_pin(lines, pin, keyword):
    start, end = pin_span(lines, pin)
    for index in range(start, end):
        if lines[index].split()[:1] == [keyword]:
            return index
    raise EditError(f"pin {pin} has no {keyword}")


def rectangle_line(line, box):
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}RECT  {' '.join(microns(value) for value in box)} ;\n"


# Move the pin's first rectangle up
def move_rectangle(lines, pin, step):
    index = first_in_pin(lines, pin, "RECT")
    fields = lines[index].split()
    if len(fields) != 6 or fields[5] != ";":
        raise EditError(f"cannot edit {lines[index].strip()}")
    x1, y1, x2, y2 = (float(value) for value in fields[1:5])
    lines[index] = rectangle_line(lines[index], (x1, y1 + step, x2, y2 + step))
    return f"{pin} first rectangle moved up by {microns(step)} um"


def rename_pin(lines, pin, new_name):
    start, end = pin_span(lines, pin)
    lines[start] = lines[start].replace(f"PIN {pin}", f"PIN {new_name}")
    lines[end] = lines[end].replace(f"END {pin}", f"END {new_name}")
    return f"{pin} renamed {new_name}"


def flip_direction(lines, pin):
    index = first_in_pin(lines, pin, "DIRECTION")
    opposite = {"INPUT": "OUTPUT", "OUTPUT": "INPUT", "INOUT": "INPUT"}
    direction = lines[index].split()[1]
    if direction not in opposite:
        raise EditError(f"pin {pin} has direction {direction}")
    lines[index] = lines[index].replace(direction, opposite[direction])
    return f"{pin} direction {direction} made {opposite[direction]}"


def change_layer(lines, pin, new_layer):
    index = first_in_pin(lines, pin, "LAYER")
    layer = lines[index].split()[1]
    if layer == new_layer:
        raise EditError(f"pin {pin} is on {layer} already")
    lines[index] = lines[index].replace(f"LAYER {layer}", f"LAYER {new_layer}")
    return f"{pin} layer {layer} made {new_layer}"


def grow_size(lines, step):
    found = [index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"]]
    if len(found) != 1:
        raise EditError(f"{len(found)} SIZE statements")
    fields = lines[found[0]].split()
    if len(fields) != 5 or fields[2] != "BY":
        raise EditError(f"cannot edit {lines[found[0]].strip()}")
    width = float(fields[1])
    lines[found[0]] = lines[found[0]].replace(f"SIZE {fields[1]} ", f"SIZE {microns(width + step)} ")
    return f"width {fields[1]} made {microns(width + step)} um"


def obstruction_start(lines):
    start = [index for index, line in enumerate(lines) if line.split() == ["OBS"]]
    if len(start) != 1:
        raise EditError(f"{len(start)} OBS sections")
    return start


# Find the lines of the rectangles on one layer, in the pins or in the obstruction
def rectangles_on(lines, layer, in_obstruction):
    found, current = [], None
    first = obstruction_start(lines)[0]
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            current = fields[1]
        elif fields[:1] == ["RECT"] and current == layer and (index > first) == in_obstruction:
            if len(fields) != 6 or fields[5] != ";":
                raise EditError(f"cannot edit {line.strip()}")
            found.append((index, tuple(float(value) for value in fields[1:5])))
        if index == first:
            current = None
    return found


# Remove the first obstruction rectangle whose middle no pin holds
def drop_strap(lines, layer):
    pins = [box for _, box in rectangles_on(lines, layer, False)]
    for index, box in rectangles_on(lines, layer, True):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if not any(pin[0] <= x <= pin[2] and pin[1] <= y <= pin[3] for pin in pins):
            del lines[index]
            return f"obstruction rectangle {' '.join(microns(value) for value in box)} on {layer} removed"
    raise EditError(f"every obstruction rectangle on {layer} stands on a pin")


# Pull the east edge of a layer's one obstruction rectangle in
def shrink_cover(lines, layer, step):
    found = rectangles_on(lines, layer, True)
    if len(found) != 1:
        raise EditError(f"{len(found)} obstruction rectangles on {layer}, expected the one cover")
    index, box = found[0]
    lines[index] = rectangle_line(lines[index], (box[0], box[1], box[2] - step, box[3]))
    return f"east edge of the {layer} cover moved in from {microns(box[2])} to {microns(box[2] - step)} um"


# Drop one layer and its rectangles from the obstruction
def drop_obstruction(lines, layer):
    start = obstruction_start(lines)
    kept, dropped, inside = [], 0, False
    index = start[0] + 1
    while lines[index].split() != ["END"]:
        fields = lines[index].split()
        if fields[:1] == ["LAYER"]:
            inside = fields[1] == layer
        if inside:
            dropped += fields[:1] == ["RECT"]
        else:
            kept.append(lines[index])
        index += 1
    if not dropped:
        raise EditError(f"the obstruction has no rectangle on {layer}")
    lines[start[0] + 1:index] = kept
    return f"obstruction on {layer} removed with its {dropped:,} rectangle{'' if dropped == 1 else 's'}"


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of an abstract LEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--rename-to", required=True)
    parser.add_argument("--layer-to", required=True)
    parser.add_argument("--obstruction-layer", required=True)
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--shrink-layer", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.lef) as source:
            original = source.readlines()
        units = [line.split()[2] for line in original if line.split()[:2] == ["DATABASE", "MICRONS"]]
        if len(units) != 1:
            raise EditError("no UNITS DATABASE MICRONS")
        unit = 1 / int(units[0])
        pin = arguments.pin
        edits = {
            "rect_unit": lambda lines: move_rectangle(lines, pin, unit),
            "rect_tenth": lambda lines: move_rectangle(lines, pin, 0.1),
            "renamed": lambda lines: rename_pin(lines, pin, arguments.rename_to),
            "direction": lambda lines: flip_direction(lines, pin),
            "layer": lambda lines: change_layer(lines, pin, arguments.layer_to),
            "size": lambda lines: grow_size(lines, 0.1),
            "obstruction": lambda lines: drop_obstruction(lines, arguments.obstruction_layer),
            "strap": lambda lines: drop_strap(lines, arguments.strap_layer),
            "cover": lambda lines: shrink_cover(lines, arguments.shrink_layer, 1.0),
        }
        os.makedirs(arguments.output, exist_ok=True)
        for name, edit in edits.items():
            lines = list(original)
            note = edit(lines)
            if lines == original:
                raise EditError(f"{name} left the abstract unchanged")
            path = os.path.join(arguments.output, f"{name}.lef")
            with open(path, "w") as target:
                target.writelines(lines)
            say(f"{path}: {note}")
    except (OSError, EditError, ValueError, IndexError) as error:
        say(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
