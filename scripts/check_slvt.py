#!/usr/bin/env python3
"""SLVT share"""

import argparse
import gzip
import re
import sys

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = {"fill": re.compile(r"^FILLER"), "tap": re.compile(r"^TAPCELL"), "decap": re.compile(r"^DECAP")}
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_masters(path):
    with open_text(path) as file:
        text = file.read()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("slvt: FAIL no COMPONENTS section in %s" % path)
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_masters(path):
    with open_text(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise SystemExit("slvt: FAIL %s defines %d modules, a flat netlist has one" % (path, len(modules)))
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S)
    return [master for master in masters if master not in VERILOG_KEYWORDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the instances
    print("slvt: reading %s" % args.design)
    is_def = re.search(r"\.def(\.gz)?$", args.design) is not None
    masters = def_masters(args.design) if is_def else verilog_masters(args.design)

    # Sort them by flavor, leaving out what has no logic function
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    skipped = {kind: 0 for kind in list(PHYSICAL_ONLY) + ["macro"]}
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            skipped["macro"] += 1
            continue
        kind = next((kind for kind, pattern in PHYSICAL_ONLY.items() if pattern.match(master)), None)
        if kind:
            skipped[kind] += 1
        else:
            counts[FLAVORS[match.group(2)]] += 1

    # Report
    total = sum(counts.values())
    print("slvt: %d standard cells counted, left out: macro %d, fill %d, tap %d, decap %d"
          % (total, skipped["macro"], skipped["fill"], skipped["tap"], skipped["decap"]))
    if total == 0:
        print("slvt: FAIL no standard cells found")
        return 1
    for flavor, count in counts.items():
        print("slvt: %-4s %7d  %5.1f%%" % (flavor, count, 100.0 * count / total))
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print("slvt: %s SLVT share %.1f%%, limit %.0f%%" % (verdict, share, args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
