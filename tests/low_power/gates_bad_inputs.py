#!/usr/bin/env python3
# Clock gate check against bad inputs

import argparse
import os
import re
import subprocess
import sys


def tie_off_gate(text):
    gate = re.search(r"ICG\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
    tie = re.search(r"TIELO\w+\s+\S+\s*\(\s*\.L\(([^()]*)\)", text)
    if gate is None or tie is None:
        return None
    body = re.sub(r"\.SE\([^()]*\)", ".SE(" + tie.group(1).strip() + ")", gate.group(2), count=1)
    return text[:gate.start(2)] + body + text[gate.end(2):]


def gate_macro(text):
    gate = re.search(r"ICG\w+\s+\S+\s*\(.*?\.GCLK\(([^()]*)\).*?\);", text, re.S)
    macro = re.search(r"fakeram\w+\s+\S+\s*\((.*?)\);", text, re.S)
    if gate is None or macro is None:
        return None
    body = re.sub(r"\.clk\([^()]*\)", ".clk(" + gate.group(1).strip() + ")", macro.group(1), count=1)
    return text[:macro.start(1)] + body + text[macro.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cases = [
        ("tied_gate", tie_off_gate(text), "FAIL 1 gates have their test enable off scan_en"),
        ("gated_macro", gate_macro(text), "is clocked behind a gate"),
    ]

    os.makedirs(args.work, exist_ok=True)
    failed = 0
    for name, bad_text, expected in cases:
        if bad_text is None or bad_text == text:
            print(f"bad input {name}: could not be made from {args.netlist}")
            failed += 1
            continue
        path = os.path.join(args.work, name + ".v")
        with open(path, "w") as handle:
            handle.write(bad_text)
        run = subprocess.run([sys.executable, "scripts/clock_gates.py", path, "--require-scan-enable"],
                             capture_output=True, text=True)
        rejected = run.returncode == 1 and expected in run.stdout
        print(f"bad input {name}: {'rejected' if rejected else 'NOT rejected'}")
        for line in run.stdout.splitlines():
            if "FAIL" in line:
                print("  " + line)
        failed += 0 if rejected else 1

    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
