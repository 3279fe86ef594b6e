#!/usr/bin/env python3
"""Split the top's static drop at a pin into the layers that carry it.

Sign-off's IR analysis writes the current of every grid segment (ir/NET.current.csv) but no node
voltages, and its currents carry no sign. From a sink, we walk to a feed point, at each node
taking the neighbour that brings the most current, which on a grid fed from above is the one
upstream. The drop of each metal segment on that walk is its current times the kit's sheet
resistance times length over the width of the strap or pin that holds it. What the walk does not
account for, against the drop that sign-off reports at the pin, lies in the vias.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# Ohms per square, as sign-off sets them for ASAP7
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
              "M7": 0.401, "M8": 0.401, "M9": 0.401}


def read_def(path, net):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    body = re.search(rf"^\s*- {net} .*?;\s*$", section, re.S | re.M).group(0)
    shapes = defaultdict(list)
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
        half = float(width) / scale / 2
        x0, y0 = float(x0) / scale, float(y0) / scale
        x1 = x0 if x1 == "*" else float(x1) / scale
        y1 = y0 if y1 == "*" else float(y1) / scale
        shapes[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, None))
    placed = re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text, re.M)
    return shapes, [(name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient)
                    for name, master, x, y, orient in placed]


def read_lef_pins(path, net):
    text = open(path).read()
    masters = {}
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pin = re.search(rf"PIN {net}\b(.*?)END {net}", body, re.S)
        if not size or not pin:
            continue
        rects = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        masters[name] = (float(size.group(1)), float(size.group(2)), rects)
    return masters


def place(rect, width, height, x, y, orient):
    x0, y0, x1, y1 = rect
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return x + x0, y + y0, x + x1, y + y1


def holder(shapes, layer, a, b):
    """Widest shape of the layer that holds both ends, as (width, owning instance)."""
    best = None
    for x0, y0, x1, y1, owner in shapes[layer]:
        if all(x0 - 1e-3 <= p[1] <= x1 + 1e-3 and y0 - 1e-3 <= p[2] <= y1 + 1e-3 for p in (a, b)):
            width = min(x1 - x0, y1 - y0)
            if best is None or width > best[0]:
                best = (width, owner)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the top")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros whose supply pins carry current")
    parser.add_argument("--sources", required=True, help="feed points written by the grid stage")
    parser.add_argument("--net", required=True)
    parser.add_argument("--source-half", type=float, default=0.75, help="half width of a feed point's box, um")
    parser.add_argument("--at", nargs=3, type=float, action="append", required=True, metavar=("X", "Y", "MV"),
                        help="a sink in um and sign-off's drop there in mV")
    args = parser.parse_args()

    shapes, instances = read_def(args.def_path, args.net)
    masters = {}
    for lef in args.lef:
        masters.update(read_lef_pins(lef, args.net))
    for name, master, x, y, orient in instances:
        if master in masters:
            width, height, rects = masters[master]
            for layer, *rect in rects:
                shapes[layer].append((*place(rect, width, height, x, y, orient), name))

    feeds = [(float(w[2]), float(w[3])) for w in (line.split() for line in open(args.sources))
             if w and w[0] == args.net]
    if not feeds:
        sys.exit(f"no feed points of {args.net} in {args.sources}")

    graph = defaultdict(dict)
    with open(f"{args.ir}/{args.net}.current.csv") as handle:
        rows = csv.reader(handle)
        next(rows)
        for l0, x0, y0, l1, x1, y1, amps in rows:
            a = (l0, float(x0), float(y0))
            b = (l1, float(x1), float(y1))
            graph[a][b] = float(amps)
            graph[b][a] = float(amps)

    def fed(node):
        half = args.source_half + 1e-6
        return node[0] == "M9" and any(abs(node[1] - x) <= half and abs(node[2] - y) <= half for x, y in feeds)

    for x, y, reported in args.at:
        node = min(graph, key=lambda n: math.hypot(n[1] - x, n[2] - y))
        walk = [node]
        seen = {node}
        while not fed(node):
            upstream = [(amps, other) for other, amps in graph[node].items() if other not in seen]
            if not upstream:
                sys.exit(f"walk from {walk[0]} ends at {node} without a feed point")
            node = max(upstream)[1]
            walk.append(node)
            seen.add(node)

        parts = defaultdict(float)
        for a, b in zip(walk, walk[1:]):
            if a[0] != b[0]:
                continue
            held = holder(shapes, a[0], a, b)
            if held is None:
                sys.exit(f"no {a[0]} shape of {args.net} holds {a} to {b}")
            width, owner = held
            label = f"{a[0]} pin of {owner}" if owner else a[0]
            parts[label] += SHEET_OHMS[a[0]] * math.hypot(a[1] - b[1], a[2] - b[2]) / width * graph[a][b] * 1e3

        print(f"{args.net} at {walk[0][0]} ({walk[0][1]:.3f}, {walk[0][2]:.3f}) um, fed at ({walk[-1][1]:.3f}, "
              f"{walk[-1][2]:.3f}) um, drop {reported:.2f} mV")
        for label in sorted(parts):
            print(f"  {label:40s} {parts[label]:6.2f} mV")
        print(f"  {'vias (rest)':40s} {reported - sum(parts.values()):6.2f} mV")


if __name__ == "__main__":
    main()
