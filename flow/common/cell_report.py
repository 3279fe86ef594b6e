#!/usr/bin/env python3
"""Count the standard cells of a flat netlist by threshold and fail above the SLVT limit.

Usage: cell_report.py NETLIST TOP [--max-slvt PERCENT] [--out REPORT]
"""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\\\S+|[\w$]+)\s*\(", re.M)
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def module_text(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"cell_report: no module {top}")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--max-slvt", type=float, default=35.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        body = module_text(handle.read(), args.top)

    by_vt = collections.Counter()
    by_master = collections.Counter()
    others = collections.Counter()
    for match in CELL.finditer(body):
        master = match.group(1)
        if PHYSICAL.match(master):
            continue
        by_vt[match.group(2)] += 1
        by_master[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
    for match in re.finditer(r"^\s*(fakeregfile_\w+)\s", body, re.M):
        others[match.group(1)] += 1

    total = sum(by_vt.values())
    if total == 0:
        sys.exit("cell_report: no standard cells found")
    flops = sum(n for name, n in by_master.items() if name.startswith(("DFF", "SDF")))
    gates = sum(n for name, n in by_master.items() if name.startswith("ICG"))
    slvt = 100.0 * by_vt["SL"] / total

    lines = [f"standard cells {total}", f"flops {flops}", f"clock gates {gates}"]
    lines += [f"macros {name} {count}" for name, count in sorted(others.items())]
    for tag in ("R", "L", "SL"):
        lines.append(f"{NAMES[tag]} {by_vt[tag]} ({100.0 * by_vt[tag] / total:.1f}%)")
    lines.append("")
    lines += [f"{name} {count}" for name, count in by_master.most_common()]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("\n".join(lines[:8]))

    if slvt > args.max_slvt:
        sys.exit(f"cell_report: SLVT share {slvt:.1f}% is above {args.max_slvt}%")


if __name__ == "__main__":
    main()
