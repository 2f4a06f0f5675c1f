#!/usr/bin/env python3
# Spares to avoid after a held routing with violations

import argparse
import os
import re
import sys

EDIT = re.compile(r"^eco2_(gate|flop) (\S+) \{(.*)\}$")


def main():
    parser = argparse.ArgumentParser(description="List the spares next to the violations that a held routing left.")
    parser.add_argument("--report", required=True, help="violation report of the held routing")
    parser.add_argument("--edits", required=True, help="edit list of that round")
    parser.add_argument("--spares", required=True, help="spare cell report of the base")
    parser.add_argument("--avoid", required=True, help="list of spares to avoid, added to")
    parser.add_argument("--reach", type=float, default=3.0, help="how far from a violation a spare counts, um")
    args = parser.parse_args()

    places = {}
    for line in open(args.spares):
        words = line.split()
        if len(words) >= 6 and words[2].startswith("spare_"):
            places[words[2]] = (float(words[4]), float(words[5]))
    on_net = {}
    for line in open(args.edits):
        match = EDIT.match(line.strip())
        if match:
            for net in re.findall(r"\{net:(\S+?)\}", match.group(3)):
                on_net.setdefault(net, set()).add(match.group(2))

    # Each violation names its nets and its box
    violations = []
    nets = []
    for line in open(args.report):
        if line.strip().startswith("srcs:"):
            nets = re.findall(r"net:(\S+)", line)
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            violations.append((nets, [float(v) for v in match.groups()]))
    if not violations:
        sys.exit(f"eco2_avoid: FAIL no violation read from {args.report}")

    avoided = set(open(args.avoid).read().split()) if os.path.exists(args.avoid) else set()
    found = set()
    for nets, (lx, ly, ux, uy) in violations:
        near = []
        for net in nets:
            for spare in on_net.get(net, ()):
                x, y = places[spare]
                gap = max(lx - x, x - ux, 0) + max(ly - y, y - uy, 0)
                near.append((gap, spare))
        near.sort()
        if not near:
            sys.exit(f"eco2_avoid: FAIL the violation at ({lx}, {ly}) touches no net of the ECO")
        found.update(spare for gap, spare in near if gap <= args.reach or spare == near[0][1])
    with open(args.avoid, "w") as handle:
        handle.write("\n".join(sorted(avoided | found)) + "\n")
    print(f"eco2_avoid: {len(violations)} violations, {len(found - avoided)} more spares to avoid: "
          f"{' '.join(sorted(found - avoided))}")


if __name__ == "__main__":
    main()
