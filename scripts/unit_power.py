#!/usr/bin/env python3
# Register power by unit

import argparse
import collections
import csv
import re
import sys


def unit_of(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)", name)
    return match.group(1) if match else "(top)"


def read(path):
    registers = collections.Counter()
    counts = collections.Counter()
    gates = collections.Counter()
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if re.match(r"(SDF|DFF)", cell):
                unit = unit_of(row["instance"])
                registers[unit] += float(row["total_w"]) * 1e3
                counts[unit] += 1
            elif cell.startswith("ICG"):
                gates[unit_of(row["instance"])] += float(row["total_w"]) * 1e3
    if not counts:
        sys.exit(f"unit power: FAIL no register in {path}")
    return registers, counts, gates


def main():
    parser = argparse.ArgumentParser(description="Sum the register power of each unit from a sign-off instance table.")
    parser.add_argument("instances", help="power/instances.tsv of the run")
    parser.add_argument("--reference", help="the same table of another run, printed beside it")
    args = parser.parse_args()

    registers, counts, gates = read(args.instances)
    if args.reference:
        reference, reference_counts, _ = read(args.reference)
    else:
        reference, reference_counts = collections.Counter(), collections.Counter()
    units = sorted(set(registers) | set(reference), key=lambda unit: -max(registers[unit], reference[unit]))
    print(f"{'unit':20s} {'flops':>6s} {'mW':>7s} {'ref flops':>9s} {'ref mW':>7s} {'gates mW':>8s}")
    for unit in units:
        print(f"{unit:20s} {counts[unit]:6d} {registers[unit]:7.3f} {reference_counts[unit]:9d} {reference[unit]:7.3f} "
              f"{gates[unit]:8.3f}")
    print(f"{'total':20s} {sum(counts.values()):6d} {sum(registers.values()):7.3f} {sum(reference_counts.values()):9d} "
          f"{sum(reference.values()):7.3f} {sum(gates.values()):8.3f}")


if __name__ == "__main__":
    main()
