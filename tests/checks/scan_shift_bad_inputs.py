#!/usr/bin/env python3
"""Scan shift check against broken chains"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_scan_chains  # noqa: E402


def net_text(net):
    # An escaped name ends at white space, so it keeps one before the parenthesis.
    return net + " " if net.startswith("\\") else net


def set_pin(text, instance, pin, net):
    start = text.find(" " + net_text(instance) + " ")
    if start < 0:
        start = text.find(" " + instance + " ")
    assert start >= 0, "no instance " + instance
    end = text.index(";", start)
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*(?:\\\S+\s|[^()\s]+)\s*\)", "." + pin + "(" + net_text(net) + ")",
                               text[start:end], count=1)
    assert count == 1, "no pin %s on %s" % (pin, instance)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--check", required=True, help="make command that takes SCAN_SOURCE and SCAN_WORK")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    instances, aliases = check_scan_chains.read_netlist(args.netlist)
    _, chains, faults = check_scan_chains.trace_chains(instances, aliases)
    assert not faults, "the netlist fails the trace already: " + faults[0]

    # Pick flops inside chains 0, 5 and 3
    first_chain = chains[0][0]
    swap_a = first_chain[len(first_chain) // 4]
    swap_b = first_chain[len(first_chain) // 2]
    cut = chains[5][0][len(chains[5][0]) // 2]
    stopped = chains[3][0][len(chains[3][0]) // 3]
    si_a = instances[swap_a][1]["SI"]
    si_b = instances[swap_b][1]["SI"]

    # Each bad input and the line that the check must print
    cases = [
        ("swapped_flops", "SI of %s and %s exchanged" % (swap_a, swap_b),
         set_pin(set_pin(text, swap_a, "SI", si_b), swap_b, "SI", si_a), "scan flops on no chain"),
        ("cut_scan_input", "SI of %s left open" % cut,
         set_pin(text, cut, "SI", "scan_cut_open"), "chain 5 ends after"),
        ("stopped_clock", "CLK of %s tied low" % stopped,
         set_pin(text, stopped, "CLK", "1'b0"), "bits wrong"),
        ("tied_scan_enable", "SE of %s tied low" % stopped,
         set_pin(text, stopped, "SE", "1'b0"), "whose SE does not follow scan_en"),
    ]

    os.makedirs(args.work, exist_ok=True)
    passed = 0
    failed = 0
    for name, change, bad_text, expected in cases:
        path = os.path.join(args.work, name + ".v")
        with open(path, "w") as file:
            file.write(bad_text)
        print("bad input %s: %s" % (name, change))
        command = shlex.split(args.check) + ["SCAN_SOURCE=" + path, "SCAN_WORK=" + os.path.join(args.work, name)]
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        rejected = run.returncode != 0 and expected in output
        print("bad input %s: %s" % (name, "rejected" if rejected else "NOT rejected"))
        for line in output.splitlines():
            if "FAIL" in line or "wrong" in line:
                print("  " + line)
        if not rejected:
            print("  want '%s' and a failing exit, got exit %d" % (expected, run.returncode))
        if rejected:
            passed += 1
        else:
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
