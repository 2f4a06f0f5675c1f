#!/usr/bin/env python3
# Design description fields

import argparse
import json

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
    parser = argparse.ArgumentParser(description="Print one field of a design file.")
    parser.add_argument("--design", default="design.json", help="design file (default design.json)")
    parser.add_argument("field", choices=FIELDS)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)

    # Print plusargs one run a line, other lists on one line
    values = FIELDS[args.field](design)
    separator = "\n" if args.field == "bench.plusargs" else " "
    print(separator.join(values))


if __name__ == "__main__":
    main()
