#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Reads the placed DEF, the floorplan-stage DEF, the scan chain list and the level's make
settings, and fails on the first broken target of each kind. Every rule prints one line.
"""

import argparse
import glob
import gzip
import os
import re
import sys

MICRONS = 1000.0


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    design = {"components": [], "pins": [], "rows": [], "die": None}
    section = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = [n / MICRONS for n in numbers]
            elif words[0] == "ROW":
                x, y = int(words[3]) / MICRONS, int(words[4]) / MICRONS
                count = int(words[7])
                step = int(words[11]) / MICRONS
                design["rows"].append((x, y, count, step))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                text = line
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                design["components"].append({
                    "name": words[1].replace("\\", ""),
                    "master": words[2],
                    "status": place.group(1) if place else None,
                    "x": int(place.group(2)) / MICRONS if place else None,
                    "y": int(place.group(3)) / MICRONS if place else None,
                    "orient": place.group(4) if place else None,
                })
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words,
                           "use": None, "layers": [], "x": None, "y": None}
                    design["pins"].append(pin)
                if pin is None:
                    continue
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    pin["layers"].append(words[words.index("LAYER") + 1])
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place:
                    pin["x"] = int(place.group(2)) / MICRONS
                    pin["y"] = int(place.group(3)) / MICRONS
    return design


def read_settings(makefile):
    settings = {}
    text = open(makefile).read().replace("\\\n", " ")
    for match in re.finditer(r"([A-Z_]+)=([^\s\"]+)", text):
        settings.setdefault(match.group(1), match.group(2))
    return settings


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "flops": []})
            elif chains and words[0].isdigit():
                chains[-1]["flops"].append(words[1].replace("\\", ""))
    return chains


def read_unchained(path):
    """Flops kept out of every chain, one a line with its reason."""
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) < 2:
                raise ValueError("%s:%d: flop without a reason" % (path, number))
            flops[words[0].replace("\\", "")] = words[1].strip()
    return flops


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def core_box(design):
    xs = [r[0] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    x1 = max(r[0] + r[2] * r[3] for r in design["rows"])
    y1 = max(ys) + 0.270
    return min(xs), min(ys), x1, y1


def netlist_cell_area(path, sizes):
    area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                width, height = sizes[match.group(1)]
                area += width * height
    return area


def std_cell_area(design, sizes, classes):
    area = 0.0
    for comp in design["components"]:
        kind = classes.get(comp["master"], "")
        if kind.startswith("BLOCK") or "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        if comp["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[comp["master"]]
        area += width * height
    return area


def check_partition(args, report):
    sizes, classes = read_lef_sizes(args.lef)
    placed = read_def(args.placed)
    start = read_def(args.floorplan)
    settings = read_settings(args.settings)
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.rule(die[0] == 0 and die[1] == 0 and len(die) == 4,
                "outline is a rectangle %.3f x %.3f um" % (width, height))

    # utilization at the start: synthesized cell area over the floorplan's core less the macros
    cx0, cy0, cx1, cy1 = core_box(start)
    macros = [c for c in start["components"] if classes.get(c["master"], "").startswith("BLOCK")]
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros)
    free = (cx1 - cx0) * (cy1 - cy0) - macro_area
    utilization = netlist_cell_area(args.netlist, sizes) / free
    target = float(settings.get("CORE_UTILIZATION", "nan"))
    report.rule(abs(target - 0.54) < 1e-6, "flow setting CORE_UTILIZATION is %.2f (target 0.54)" % target)
    report.rule(abs(utilization - 0.54) <= 0.01,
                "starting utilization %.1f%% of the core less the macros (54%% +- 1)" % (100 * utilization))

    # macros: eight on the north edge, pairs facing a shared channel, bank 0 west
    cx0, cy0, cx1, cy1 = core_box(placed)
    macros = sorted([c for c in placed["components"] if c["master"] == "fakeregfile_128x64"],
                    key=lambda c: c["x"])
    report.rule(len(macros) == 8, "%d fakeregfile_128x64 placed (8)" % len(macros))
    report.rule(all(m["status"] == "FIXED" for m in macros), "every macro is FIXED")
    mw, mh = sizes["fakeregfile_128x64"]
    report.rule(all(abs(m["y"] + mh - cy1) <= 1.0 for m in macros),
                "every macro's top edge within 1 um of the core's north edge")
    pairs_ok = all(macros[2 * k]["orient"] in ("FN", "MY") and macros[2 * k + 1]["orient"] == "N"
                   for k in range(len(macros) // 2))
    report.rule(pairs_ok, "macro pairs face each other (west one mirrored, east one upright): %s"
                % " ".join(m["orient"] for m in macros))
    middle = (cx0 + cx1) / 2.0
    west = [m for m in macros if m["x"] + mw / 2 < middle]
    west_banks = sorted(int(re.search(r"g_macro\[(\d+)\]", m["name"]).group(1)) // 4 for m in west)
    report.rule(west_banks == [0, 0, 0, 0], "even bank in the west half, odd bank in the east half")

    # keep-outs round the macros
    halo = float(settings.get("MACRO_HALO", "nan"))
    intruders = 0
    for comp in placed["components"]:
        if comp["master"] == "fakeregfile_128x64" or comp["x"] is None:
            continue
        w, h = sizes[comp["master"]]
        for m in macros:
            if (comp["x"] < m["x"] + mw + halo - 1e-6 and comp["x"] + w > m["x"] - halo + 1e-6
                    and comp["y"] < m["y"] + mh + halo - 1e-6 and comp["y"] + h > m["y"] - halo + 1e-6):
                intruders += 1
                break
    report.rule(halo >= 1.0 and intruders == 0, "no cell inside a macro's %.1f um halo (%d inside)" % (halo, intruders))

    # pins: every signal pin on the south edge, on routing layers of the partition
    signal = [p for p in placed["pins"] if not p["special"] and p["use"] not in ("POWER", "GROUND")]
    south = [p for p in signal if p["y"] is not None and p["y"] <= 0.5]
    report.rule(len(signal) > 0 and len(south) == len(signal),
                "%d of %d signal pins on the south edge" % (len(south), len(signal)))
    allowed = {"M%d" % n for n in range(2, 7)}
    report.rule(all(set(p["layers"]) <= allowed for p in signal), "signal pins on M2 to M6 only")
    supplies = [p for p in placed["pins"] if p["use"] in ("POWER", "GROUND")]
    report.rule(len(supplies) == 2 and all(set(p["layers"]) == {"M6"} for p in supplies),
                "supply pins VDD and VSS on M6")
    report.rule(settings.get("ROUTING_LAYERS") == "M2-M6", "flow setting ROUTING_LAYERS is %s (M2-M6)"
                % settings.get("ROUTING_LAYERS"))

    # scan chains
    chains = read_chains(args.chains)
    flops = {c["name"] for c in placed["components"] if c["master"].startswith("SDFH")}
    chained = [f for chain in chains for f in chain["flops"]]
    unchained = read_unchained(args.unchained)
    lengths = [len(chain["flops"]) for chain in chains]
    report.rule(len(chains) == 4, "%d scan chains (4)" % len(chains))
    report.rule(len(chained) == len(set(chained)) and set(chained) | set(unchained) == flops
                and not set(chained) & set(unchained),
                "every scan flop in exactly one chain or listed outside them (%d flops, %d chained, %d listed)"
                % (len(flops), len(chained), len(unchained)))
    report.rule(lengths and max(lengths) - min(lengths) <= 1, "chain lengths balanced: %s" % lengths)
    report.rule(all(chain["clock"] == "clk" for chain in chains), "every chain on clk")
    plain = [c["name"] for c in placed["components"]
             if re.match(r"(DFF|DHL|DLL)", c["master"]) and not c["master"].startswith("DFFASRHQN")]
    report.rule(not plain, "no flop without a scan twin (%d)" % len(plain))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["qm_partition"])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--unchained", required=True, help="flops outside every chain, with reasons")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    for path in [args.placed, args.floorplan, args.netlist, args.chains, args.unchained, args.settings] + args.lef:
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            return 1
    report = Report()
    try:
        check_partition(args, report)
    except (KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        print("FAIL  could not read the inputs: %r" % (error,))
        return 1
    print("floorplan check: %s" % ("PASS" if report.failures == 0 else "%d FAILED" % report.failures))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
