#!/usr/bin/env python3
"""Check that each block of the DEF stands in the merged GDS where the DEF places it, with its layout."""

import argparse
import re
import sys

import klayout.db as db


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_placements(path, masters):
    placements = []
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in masters:
                name, master, x, y, orient = match.groups()
                placements.append((name, master, int(x) / units, int(y) / units, orient))
    return placements


# DEF places the lower left corner of the turned outline; GDS places the cell's origin.
def expected(x, y, orient, width, height):
    turns = {
        "N": (db.DTrans.R0, 0, 0),
        "S": (db.DTrans.R180, width, height),
        "FS": (db.DTrans.M0, 0, height),
        "FN": (db.DTrans.M90, width, 0),
    }
    if orient not in turns:
        sys.exit(f"check gds: orientation {orient} is not handled")
    code, dx, dy = turns[orient]
    return db.DTrans(code, x + dx, y + dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the blocks to check")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    placements = def_placements(args.def_file, set(sizes))
    if not placements:
        sys.exit("check gds: no block of the LEF views is placed in the DEF")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    found = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            found.setdefault(name, []).append(instance.dcplx_trans)

    failures = 0
    for name, master, x, y, orient in placements:
        cell = layout.cell(master)
        if cell is None or cell.bbox().empty():
            print(f"FAIL  {name}: {master} has no layout in the GDS")
            failures += 1
            continue
        want = db.DCplxTrans(expected(x, y, orient, *sizes[master]))
        if any(have == want for have in found.get(master, [])):
            print(f"pass  {name} {orient} at {x:.3f} {y:.3f}")
        else:
            print(f"FAIL  {name} {orient} at {x:.3f} {y:.3f}: the GDS has {master} at "
                  + ", ".join(str(have) for have in found.get(master, [])))
            failures += 1
    placed = sum(len(trans) for trans in found.values())
    if placed != len(placements):
        print(f"FAIL  {placed} block instances in the GDS, {len(placements)} in the DEF")
        failures += 1
    print("check gds: " + ("PASS" if failures == 0 else f"{failures} FAILED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
