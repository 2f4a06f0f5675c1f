#!/usr/bin/env python3
# Bad copies of the hand-off set

import argparse
import os
import re
import shutil
import sys


# Link a file of the set into the bad copy
def link(set_dir, name, output):
    os.symlink(os.path.relpath(os.path.join(set_dir, name), output), os.path.join(output, name))


# Raise the -max input budget of one port
def bad_sdc(args):
    name = f"{args.top}_func.sdc"
    text = open(os.path.join(args.set, name)).read()
    pattern = re.compile(r'^(set_input_delay )(\S+)( .* -max .*\[get_ports \{%s\}\])$' % re.escape(args.port), re.M)
    changed = []

    def raise_budget(match):
        value = float(match.group(2)) + args.add
        changed.append((match.group(2), value))
        return f"{match.group(1)}{value:.4f}{match.group(3)}"

    text = pattern.sub(raise_budget, text)
    if len(changed) != 1:
        sys.exit(f"handoff bad inputs: expected one -max input budget for {args.port}, found {len(changed)}")
    with open(os.path.join(args.output, name), "w") as out:
        out.write(text)
    for other in (f"{args.top}.v", f"{args.top}.spef"):
        link(args.set, other, args.output)
    print(f"handoff bad inputs: {args.port} -max budget {changed[0][0]} -> {changed[0][1]:.4f} in {args.output}/{name}")


# Scale the delay and check tables of one pin
def bad_liberty(args):
    name = f"{args.top}_{args.corner}.lib"
    text = open(os.path.join(args.set, name)).read()
    start = text.find(f'pin("{args.port}")')
    if start < 0:
        sys.exit(f"handoff bad inputs: no pin {args.port} in {name}")
    depth = 0
    end = text.index("{", start)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    block = text[start:end]
    tables = 0

    def scale_table(match):
        nonlocal tables
        tables += 1
        values = re.sub(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                        lambda number: f"{float(number.group(0)) * args.scale:.2f}", match.group(2))
        return match.group(1) + values

    block = re.sub(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\()([^;]*)',
                   scale_table, block)
    if tables == 0:
        sys.exit(f"handoff bad inputs: pin {args.port} in {name} has no delay or check table")
    with open(os.path.join(args.output, name), "w") as out:
        out.write(text[:start] + block + text[end:])
    for mode in ("func", "shift"):
        link(args.set, f"{args.top}_{mode}.sdc", args.output)
    print(f"handoff bad inputs: {tables} tables of {args.port} scaled by {args.scale} in {args.output}/{name}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the hand-off set with one fault.")
    parser.add_argument("kind", choices=["sdc", "liberty"])
    parser.add_argument("--set", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--add", type=float, default=200.0, help="ps added to the budget")
    parser.add_argument("--scale", type=float, default=1.2, help="factor on the delay and check tables")
    parser.add_argument("--corner", default="ss")
    args = parser.parse_args()

    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    os.makedirs(args.output)
    if args.kind == "sdc":
        bad_sdc(args)
    else:
        bad_liberty(args)


if __name__ == "__main__":
    main()
