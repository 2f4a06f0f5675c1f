#!/usr/bin/env python3
# Pin order check against bad abstracts

import argparse
import importlib.util
import os
import subprocess
import sys
from decimal import Decimal

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "pin_order_check.py")
OPPOSITE = {"left": "right", "right": "left", "top": "bottom", "bottom": "top"}


class EditError(Exception):
    pass


def load_checker():
    spec = importlib.util.spec_from_file_location("pin_order_check", CHECKER)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Find the lines of one pin, from PIN to its END
def pin_span(lines, pin):
    start = [index for index, line in enumerate(lines) if line.split() == ["PIN", pin]]
    if len(start) != 1:
        raise EditError(f"pin {pin} appears {len(start)} times")
    for index in range(start[0] + 1, len(lines)):
        if lines[index].split() == ["END", pin]:
            return start[0], index
    raise EditError(f"pin {pin} has no END")


# Find the lines of a pin's ports, from its first PORT to its END
def port_span(lines, pin):
    start, end = pin_span(lines, pin)
    ports = [index for index in range(start, end) if lines[index].split() == ["PORT"]]
    if not ports:
        raise EditError(f"pin {pin} has no PORT")
    return ports[0], end


# Rewrite every RECT of one pin through a function of its box
def edit_rectangles(lines, pin, change, microns):
    start, end = pin_span(lines, pin)
    edited = 0
    for index in range(start, end):
        fields = lines[index].split()
        if fields[:1] == ["POLYGON"]:
            raise EditError(f"pin {pin} has a POLYGON, which this test does not edit")
        if fields[:1] != ["RECT"]:
            continue
        mask = fields[1:3] if fields[1:2] == ["MASK"] else []
        values = fields[1 + len(mask):]
        if len(values) != 5 or values[4] != ";":
            raise EditError(f"cannot edit {lines[index].strip()}")
        box = change(tuple(Decimal(value) for value in values[:4]))
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = f"{indent}{' '.join(['RECT '] + mask + [microns(value) for value in box])} ;\n"
        edited += 1
    if not edited:
        raise EditError(f"pin {pin} has no RECT")


def edge_with(edges, order, count):
    for edge in order:
        if len(edges[edge]) >= count:
            return edge
    raise EditError(f"no edge holds {count} pins")


def swap_pins(lines, edges):
    edge = edge_with(edges, ("top", "bottom", "left", "right"), 2)
    first, second = edges[edge][0]["name"], edges[edge][1]["name"]
    first_start, first_end = port_span(lines, first)
    second_start, second_end = port_span(lines, second)
    first_ports, second_ports = lines[first_start:first_end], lines[second_start:second_end]
    if first_start < second_start:
        lines[second_start:second_end] = first_ports
        lines[first_start:first_end] = second_ports
    else:
        lines[first_start:first_end] = second_ports
        lines[second_start:second_end] = first_ports
    return f"first two {edge} pins {first} and {second} swap their rectangles", f"{edge} edge order parts"


# Mirror one pin across the outline onto the opposite edge
def move_pin(lines, edges, microns, size, origin):
    edge = edge_with(edges, ("left", "right", "top", "bottom"), 1)
    pin = edges[edge][0]["name"]
    width, height = size
    shift_x, shift_y = origin
    if edge in ("left", "right"):
        def change(box):
            return (width - box[2] - 2 * shift_x, box[1], width - box[0] - 2 * shift_x, box[3])
    else:
        def change(box):
            return (box[0], height - box[3] - 2 * shift_y, box[2], height - box[1] - 2 * shift_y)
    edit_rectangles(lines, pin, change, microns)
    return (f"{edge} pin {pin} mirrored onto the {OPPOSITE[edge]} edge",
            f"pin {pin} is on the {OPPOSITE[edge]} edge, released on the {edge}")


def delete_pin(lines, edges):
    edge = edge_with(edges, ("bottom", "top", "left", "right"), 1)
    pin = edges[edge][len(edges[edge]) // 2]["name"]
    start, end = pin_span(lines, pin)
    del lines[start:end + 1]
    return f"{edge} pin {pin} deleted", "missing from the derived abstract"


# Slide the second pin of an edge onto the first, keeping their order
def overlap_pins(lines, edges, microns):
    edge = edge_with(edges, ("top", "bottom", "left", "right"), 2)
    first, second = edges[edge][0], edges[edge][1]
    spans = [span for span in first["spans"] if span[0] in {layer for layer, _, _ in second["spans"]}]
    if not spans:
        raise EditError(f"{first['name']} and {second['name']} share no layer")
    layer, low, high = spans[0]
    step = first["centre"] + (high - low) / 4 - second["centre"]
    if edge in ("top", "bottom"):
        def change(box):
            return (box[0] + step, box[1], box[2] + step, box[3])
    else:
        def change(box):
            return (box[0], box[1] + step, box[2], box[3] + step)
    edit_rectangles(lines, second["name"], change, microns)
    return (f"{edge} pin {second['name']} moved by {microns(step)} um onto {first['name']}",
            f"{first['name']} and {second['name']} on {layer} overlap")


def drop_pins(lines):
    kept, inside = [], None
    for line in lines:
        fields = line.split()
        if inside is None and fields[:1] == ["PIN"] and len(fields) == 2:
            inside = fields[1]
        elif inside is None:
            kept.append(line)
        elif fields == ["END", inside]:
            inside = None
    lines[:] = kept
    return "every PIN removed", "FAIL cannot run"


def check(released, derived):
    run = subprocess.run([sys.executable, CHECKER, "--released", released, "--derived", derived],
                         capture_output=True, text=True)
    lines = run.stdout.splitlines()
    return run.returncode, lines, lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser(description="Run the pin order check on a good pair and bad copies.")
    parser.add_argument("--released", required=True)
    parser.add_argument("--derived", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    # Run the good pair
    status, lines, last = check(arguments.released, arguments.derived)
    good = status == 0 and last == "pin order: PASS"
    print(f"good pair: {'passed' if good else 'NOT passed'} (exit {status}, {last or 'no output'})", flush=True)
    if not good:
        for line in lines:
            if "FAIL" in line or "ERROR" in line:
                print("  " + line)
        print("0 passed, 1 failed")
        return 1

    # Read the derived pins to choose which to edit
    checker = load_checker()
    try:
        derived = checker.read_abstract(arguments.derived)
        edges = checker.place_pins(derived, "derived", [])
        with open(arguments.derived) as source:
            original = source.readlines()
    except (checker.ParseError, OSError) as error:
        print(f"cannot read {arguments.derived}: {error}")
        return 2
    microns = checker.microns
    edits = [
        ("swapped", lambda lines: swap_pins(lines, edges)),
        ("moved", lambda lines: move_pin(lines, edges, microns, derived["size"], derived["origin"])),
        ("deleted", lambda lines: delete_pin(lines, edges)),
        ("overlap", lambda lines: overlap_pins(lines, edges, microns)),
        ("no_pins", drop_pins),
    ]

    # Write each bad copy and run the check on it
    os.makedirs(arguments.work, exist_ok=True)
    passed, failed = 1, 0
    cases = []
    for name, edit in edits:
        lines = list(original)
        try:
            note, expected = edit(lines)
        except (EditError, IndexError) as error:
            print(f"bad input {name}: cannot write ({error})")
            failed += 1
            continue
        path = os.path.join(arguments.work, f"{name}.lef")
        with open(path, "w") as target:
            target.writelines(lines)
        cases.append((name, path, note, expected))
    absent = os.path.join(arguments.work, "absent.lef")
    if os.path.exists(absent):
        os.remove(absent)
    cases.append(("absent", absent, "no derived file", "FAIL cannot run"))

    for name, path, note, expected in cases:
        status, lines, last = check(arguments.released, path)
        rejected = status != 0 and last.startswith("pin order: FAIL") and any(expected in line for line in lines)
        print(f"bad input {name}: {note}: {'rejected' if rejected else 'NOT rejected'} (exit {status})", flush=True)
        for line in lines:
            if "FAIL" in line or "ERROR" in line:
                print("  " + line)
        if rejected:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
