#!/usr/bin/env python3
# Held-net ECO check against spoiled copies of a final DEF

import argparse
import os
import re
import subprocess
import sys

ECO = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco")
CHECKER = os.path.join(ECO, "held_route.py")
sys.path.insert(0, ECO)
import held_route  # noqa: E402

SEGMENT = re.compile(r"^(\s+NEW (M\d) \( )(\d+) (\d+)( \) \( )(\S+) (\S+)( \).*)$", re.S)


def entry_lines(design, name):
    entry = design.nets[design.net_index[name]]
    return entry.first, entry.last


def find_segment(design, names, layers):
    """First net of names with a two-point segment on one of layers: its name and the line's index."""
    for name in names:
        first, last = entry_lines(design, name)
        for index in range(first, last):
            match = SEGMENT.match(design.lines[index])
            if match and match.group(2) in layers:
                return name, index
    raise held_route.DefError("no net with a segment on %s" % "/".join(layers))


def moved(line):
    """The same segment one track over: a horizontal one up, a vertical one right."""
    match = SEGMENT.match(line)
    head, layer, x, y, mid, x2, y2, tail = match.groups()
    if y2 == "*":
        return "%s%s %d%s%s %s%s" % (head, x, int(y) + 48, mid, x2, y2, tail)
    return "%s%d %s%s%s %s%s" % (head, int(x) + 36, y, mid, x2, y2, tail)


def spoil(design, changed, case):
    """A copy of the final DEF's lines with one fault, and what the check must print."""
    lines = list(design.lines)
    others = [entry.name for entry in design.nets if entry.name not in changed and entry.wiring]
    target = changed[0]
    if case == "good":
        return lines, "check: PASS"
    if case == "other_net_moved":
        name, index = find_segment(design, others, ("M3", "M4"))
        lines[index] = moved(lines[index])
        return lines, "net %s is not a changed net but its wiring differs" % name
    if case == "other_net_m7_moved":
        name, index = find_segment(design, others, ("M7",))
        lines[index] = moved(lines[index])
        return lines, "net %s: shapes on M6 and above changed" % name
    if case in ("changed_net_m6_segment", "changed_net_via56"):
        first, last = entry_lines(design, target)
        match = next(SEGMENT.match(line) for line in lines[first:last] if SEGMENT.match(line))
        x, y = int(match.group(3)), int(match.group(4))
        added = ["      NEW M5 ( %d %d ) VIA56\n" % (x, y)]
        if case == "changed_net_m6_segment":
            added.append("      NEW M6 ( %d %d ) ( %d * )\n" % (x, y, x + 640))
        at = next(index for index in range(first, last) if "+ ROUTED" in lines[index]) + 1
        lines[at:at] = added
        return lines, "changed net %s has %d wires or vias on M6 or above" % (target, len(added))
    if case == "changed_net_stray_wiring":
        first, last = entry_lines(design, target)
        at = next(index for index in range(first, last) if "+ ROUTED" in lines[index])
        lines[at:at] = ["      NEW M6 ( 100 100 ) ( 740 * )\n"]
        return lines, "net %s: unexpected NEW in its header" % target
    if case == "changed_net_unrouted":
        first, last = entry_lines(design, target)
        entry = design.nets[design.net_index[target]]
        lines[first:last] = [entry.header + " ;\n"]
        return lines, "changed net %s has no wiring" % target
    if case == "other_net_reconnected":
        name = others[0]
        first, _ = entry_lines(design, name)
        lines[first] = lines[first].replace(" ) ( ", " ) ( %s A ) ( " % "spare_cell", 1)
        return lines, "net %s is not a changed net but its connections or properties differ" % name
    if case == "power_net_moved":
        start = design.sections["SPECIALNETS"][0]
        index = next(index for index in range(start, len(lines)) if "+ SHAPE STRIPE" in lines[index] and " M" in lines[index])
        lines[index] = re.sub(r"\( (\d+) ", lambda match: "( %d " % (int(match.group(1)) + 54), lines[index], count=1)
        return lines, "lines before NETS differ"
    raise ValueError(case)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref", required=True, help="patched DEF the final DEF was made from")
    parser.add_argument("--final", required=True, help="final DEF that passes the check")
    parser.add_argument("--nets", required=True, help="its changed nets")
    parser.add_argument("--removed", help="nets that the ECO removes")
    parser.add_argument("--unloaded", help="nets that lose their loads and their wiring")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    tech = held_route.Tech(held_route.tech_lef_path(args.tech_lef))
    design = held_route.Design(args.final, tech)
    changed = held_route.read_names(args.nets)

    # Each copy, whether the check must pass it, and the line it must print
    cases = ["good", "other_net_moved", "other_net_m7_moved", "changed_net_m6_segment", "changed_net_via56",
             "changed_net_stray_wiring", "changed_net_unrouted", "other_net_reconnected", "power_net_moved"]
    passed = 0
    failed = 0
    for case in cases:
        lines, expected = spoil(design, changed, case)
        path = os.path.join(args.work, case + ".def")
        held_route.write_lines(path, lines)
        command = [sys.executable, CHECKER]
        if args.tech_lef:
            command += ["--tech-lef", args.tech_lef]
        command += ["check", "--ref", args.ref, "--final", path, "--nets", args.nets]
        if args.removed:
            command += ["--removed", args.removed]
        if args.unloaded:
            command += ["--unloaded", args.unloaded]
        run = subprocess.run(command, capture_output=True, text=True)
        os.remove(path)
        should_pass = case == "good"
        judged = (run.returncode == 0) == should_pass and expected in run.stdout
        verdict = ("passed" if should_pass else "rejected") if judged else "judged wrongly"
        print("input %s: %s (exit %d)" % (case, verdict, run.returncode))
        for line in run.stdout.splitlines():
            if "FAIL" in line or "PASS" in line or "error" in line:
                print("  " + line[:200])
        if judged:
            passed += 1
        else:
            failed += 1
            print(run.stdout[-2000:] + run.stderr[-2000:])

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
