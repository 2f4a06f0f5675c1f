#!/usr/bin/env python3
"""Reset check against a control flop without reset"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

# The register whose reset is removed, and the output that must then show X
TARGET_FILE = "axil_slave.v"
TARGET_RESET = re.compile(r"^\s*bvalid_q\s*<=\s*1'b0\s*;\s*\n", re.M)
EXPECTED = "FAIL s_axil_bvalid is x"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command up to the source files")
    parser.add_argument("sources", nargs="+", help="design files and models of the reset check")
    args = parser.parse_args()

    # Copy the sources and drop one reset
    os.makedirs(args.work, exist_ok=True)
    copies = []
    removed = 0
    for source in args.sources:
        copy = os.path.join(args.work, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
        if os.path.basename(source) == TARGET_FILE:
            with open(copy) as file:
                text, removed = TARGET_RESET.subn("", file.read())
            with open(copy, "w") as file:
                file.write(text)
    if removed != 1:
        print("bad input no_bvalid_reset: cannot be made, %d reset lines of bvalid_q found in %s"
              % (removed, TARGET_FILE))
        print("0 passed, 1 failed")
        return 1
    print("bad input no_bvalid_reset: bvalid_q in %s has no reset" % TARGET_FILE)

    # Run the check on the copy
    command = shlex.split(args.simulate) + ["tb/xcheck_tb.sv"] + copies + ["+resets=both"]
    log_path = os.path.join(args.work, "no_bvalid_reset.log")
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        output = log.read()
    lines = output.strip().splitlines()
    failed = run.returncode != 0 or "BENCH FAIL" in output or not lines or lines[-1] != "BENCH PASS"
    rejected = failed and EXPECTED in output
    print("bad input no_bvalid_reset: %s" % ("rejected" if rejected else "NOT rejected"))
    for line in lines:
        if line.startswith("xcheck: FAIL"):
            print("  " + line)
            break
    if not rejected:
        print("  want '%s', see %s" % (EXPECTED, log_path))
    print("%d passed, %d failed" % (1 if rejected else 0, 0 if rejected else 1))
    return 0 if rejected else 1


if __name__ == "__main__":
    sys.exit(main())
