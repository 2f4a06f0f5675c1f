#!/usr/bin/env python3
# Design description fields

import json
import sys

FIELDS = {
    "top": lambda d: [d["top"]],
    "files": lambda d: d["files"],
    "clocks": lambda d: [clock["port"] for clock in d["clocks"]],
    "period_ns": lambda d: [str(d["clocks"][0]["period_ns"])],
    "resets": lambda d: [d["reset"]["port"]] + [r["port"] for r in d.get("more_resets") or []],
    "macros": lambda d: d["macros"],
    "bench.top": lambda d: [d["bench"]["top"]],
    "bench.files": lambda d: d["bench"]["files"],
    "bench.plusargs": lambda d: d["bench"]["plusargs"],
    "bench.timescale": lambda d: [d["bench"].get("timescale") or "1ns/1ps"],
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in FIELDS:
        sys.exit(f"usage: design_field.py {{{'|'.join(FIELDS)}}}")
    with open("design.json") as handle:
        design = json.load(handle)

    # Print plusargs one run a line, other lists on one line
    values = FIELDS[sys.argv[1]](design)
    separator = "\n" if sys.argv[1] == "bench.plusargs" else " "
    print(separator.join(values))


if __name__ == "__main__":
    main()
