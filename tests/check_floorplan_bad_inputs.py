#!/usr/bin/env python3
"""Floorplan check against bad inputs"""

import argparse
import os
import re
import shlex
import subprocess
import sys


def rotate_macro(text, name):
    pattern = re.compile(r"(- \S*" + name + r"\S* fakeram\S+ .*?(?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;)")
    changed, count = pattern.subn(lambda match: match.group(1) + "E" + match.group(3), text, count=1)
    assert count == 1, "no macro " + name
    return changed


def move_pin(text, pin, edge_x):
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?PLACED \( )(-?\d+)( -?\d+ \))", re.S)
    changed, count = pattern.subn(lambda match: match.group(1) + str(edge_x) + match.group(3), text, count=1)
    assert count == 1, "no pin " + pin
    return changed


def move_lane_register(text, x, y):
    pattern = re.compile(r"(- \S*lane\\\[0\\\]\.u_lane\.window_q\\\[0\\\]\S* SDFH\S+ .*?(?:PLACED|FIXED|FIRM) \( )(-?\d+ -?\d+)( \))")
    changed, count = pattern.subn(lambda match: match.group(1) + "%d %d" % (x, y) + match.group(3), text, count=1)
    return changed if count == 1 else None


def tie_off_gate(text):
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    gate = re.search(r"^\s*- (\S+) ICG\S+ ", text, re.M)
    tie = re.search(r"^\s*- (\S+) TIELO\S+ ", text, re.M)
    if nets is None or gate is None or tie is None:
        return None
    pin = "( " + gate.group(1) + " SE )"
    body = nets.group(1)
    statements = re.findall(r"^\s*- .*?;\n", body, re.M | re.S)
    enable = next((net for net in statements if pin in net), None)
    tied = next((net for net in statements if "( " + tie.group(1) + " L )" in net), None)
    if enable is None or tied is None:
        return None
    body = body.replace(enable, enable.replace(pin, "", 1), 1)
    body = body.replace(tied, tied.replace("( " + tie.group(1) + " L )", "( " + tie.group(1) + " L ) " + pin, 1), 1)
    return text[:nets.start(1)] + body + text[nets.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--checker", required=True)
    args = parser.parse_args()

    with open(args.def_file) as file:
        text = file.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_ux = int(die.group(3))

    # Each bad input and the check that must reject it
    cases = [
        ("rotated_macro", rotate_macro(text, "u_dly1"), "FAIL macro u_dly1 upright"),
        ("moved_pin", move_pin(text, "s_axis_tvalid", die_ux - 42), "FAIL pin sides"),
    ]

    # A lane register moved into the channel between u_dly0 and u_dly1
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if re.search(r"^\s*- \S+ SDFH", text, re.M):
        moved = move_lane_register(text, 28 * units, 50 * units)
        if moved is None:
            print("bad input moved_register: no placed window register of lane 0")
            return 1
        cases.append(("moved_register", moved, "FAIL lane registers inside the engine region"))

    # A gate with its test enable tied low, on a layout that has gates and chains
    tied_gate = tie_off_gate(text)
    if re.search(r"^\s*- \S+ SDFH", text, re.M):
        if tied_gate is None:
            print("bad input tied_gate: no clock gate on scan_en to tie off")
            return 1
        cases.append(("tied_gate", tied_gate, "FAIL clock gate test enables on scan_en"))

    os.makedirs(args.work, exist_ok=True)
    passed = 0
    failed = 0
    for name, bad_text, expected in cases:
        path = os.path.join(args.work, name + ".def")
        with open(path, "w") as file:
            file.write(bad_text)
        run = subprocess.run(shlex.split(args.checker), env=dict(os.environ, CHECK_DEF=path),
                             capture_output=True, text=True)
        rejected = run.returncode != 0 and expected in run.stdout
        print("bad input %s: %s" % (name, "rejected" if rejected else "NOT rejected"))
        for line in run.stdout.splitlines():
            if line.startswith("FAIL"):
                print("  " + line)
        if rejected:
            passed += 1
        else:
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
