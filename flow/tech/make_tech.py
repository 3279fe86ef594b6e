#!/usr/bin/env python3
"""Generate the ASAP7 set-up of the flow from the installed kit into one folder."""

import argparse
import glob
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LIBRARY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
ROUTING_LAYERS = [f"M{n}" for n in range(1, 10)]
VT_TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                sys.exit(f"{path}: '{fields[0]}' has no reason")
            patterns.append(fields[0])
    return patterns


def liberty_files(lib_dir, corner_tag, vt_order, macros):
    files = []
    for vt in vt_order:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_{corner_tag}_nldm_*.lib*"))
            # The kit ships a second FF release of SIMPLE; the older one matches the other corners.
            if len(found) > 1:
                found = found[:1]
            if not found:
                sys.exit(f"no {group} {vt} {corner_tag} Liberty in {lib_dir}")
            files += found
    # Macros last, because the first file sets the units (ps and fF for the cells, ns and pF for the macros).
    for macro in macros:
        path = f"{lib_dir}/{macro}.lib"
        if not os.path.exists(path):
            sys.exit(f"no Liberty for {macro}")
        files.append(path)
    return files


def rule_tables(rules_path):
    """Per layer: resistance (kohm/um) and the DIST rows of the OVER n-1 UNDER n+1 context."""
    tables = {}
    resistance = {}
    current = None
    with open(rules_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "Metal":
                current = tuple(words)
                continue
            if words[0] in ("DIST", "WIDTH", "END"):
                continue
            if current is None or not re.match(r"^[0-9.eE+-]+$", words[0]):
                continue
            values = [float(w) for w in words]
            layer = int(current[1])
            if current[2:] == ("RESOVER", "0") and layer not in resistance:
                resistance[layer] = values[3]
            tables.setdefault(current[1:], []).append(values)
    return tables, resistance


def layer_capacitance(tables, layer, top):
    """fF/um of a wire between half-filled neighbour tracks, both sides.

    Each DIST row is (spacing, coupling, fringe, half resistance) per side, in pF/um.
    We take the mean of the row at minimum spacing and the row with one free track
    in between, since a placed block at our utilization routes about half its
    neighbour tracks.
    """
    if layer == 1:
        key = ("1", "UNDER", "2")
    elif layer == top:
        key = (str(layer), "OVER", str(layer - 1))
    else:
        key = (str(layer), "OVER", str(layer - 1), "UNDER", str(layer + 1))
    rows = tables.get(key)
    if not rows:
        sys.exit(f"no rule table {' '.join(key)}")
    nearest = rows[0]
    spacing = nearest[0]
    # one free track: spacing grows by one pitch (= spacing + width on these layers)
    width = spacing
    target = 2 * spacing + width
    farther = min(rows, key=lambda row: abs(row[0] - target))
    per_side = [2 * (row[1] + row[2]) for row in (nearest, farther)]
    return 1000.0 * sum(per_side) / len(per_side)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vt", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--dont-use-synth", required=True)
    parser.add_argument("--layer-capacitance", required=True)
    args = parser.parse_args()

    platform = args.platform
    lib_dir = f"{platform}/lib/NLDM"
    os.makedirs(args.out, exist_ok=True)
    for vt in args.vt:
        if vt not in VT_TAGS:
            sys.exit(f"unknown threshold {vt}")

    # Liberty lists
    lines = ["# Generated from the installed kit; do not edit", ""]
    for corner, tag in CORNERS.items():
        files = liberty_files(lib_dir, tag, args.vt, args.macros)
        lines.append(f"set libs({corner}) {{")
        lines += [f"  {path}" for path in files]
        lines.append("}")
    lines.append("")

    # Views
    cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef" for vt in args.vt]
    macro_lefs = [f"{platform}/lef/{macro}.lef" for macro in args.macros]
    gds = [f"{platform}/gds/asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds" for vt in args.vt]
    for path in cell_lefs + macro_lefs + gds:
        if not os.path.exists(path):
            sys.exit(f"missing {path}")
    primary = VT_TAGS[args.vt[0]]
    lines += [
        f"set tech_lef {platform}/lef/asap7_tech_1x_201209.lef",
        "set cell_lefs {" + " ".join(cell_lefs) + "}",
        "set macro_lefs {" + " ".join(macro_lefs) + "}",
        "set cell_gds {" + " ".join(gds) + "}",
        f"set layer_map {platform}/KLayout/asap7.lyt",
        "set site asap7sc7p5t",
        f"set tap_cell TAPCELL_ASAP7_75t_{primary}",
        f"set tie_high {{TIEHIx1_ASAP7_75t_{primary} H}}",
        f"set tie_low {{TIELOx1_ASAP7_75t_{primary} L}}",
        f"set clock_gate_cell ICGx1_ASAP7_75t_R",
        "set fill_cells {" + " ".join(
            f"{name}_ASAP7_75t_{VT_TAGS[vt]}" for vt in args.vt
            for name in ("FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")) + "}",
        "set vt_order {" + " ".join(args.vt) + "}",
        "",
    ]

    # Don't-use lists
    every = read_patterns(args.dont_use)
    synth_only = read_patterns(args.dont_use_synth)
    lines.append("set dont_use {" + " ".join(every) + "}")
    lines.append("set dont_use_synth {" + " ".join(every + synth_only) + "}")
    lines.append("")
    with open(f"{args.out}/setup.tcl", "w") as handle:
        handle.write("\n".join(lines))

    # Layer RC from the extraction rules, vias from the kit's own RC script
    tables, resistance = rule_tables(f"{platform}/rcx_patterns.rules")
    rc = ["# Per-layer RC derived from the kit's extraction rules (kohm/um, fF/um)", ""]
    for index, layer in enumerate(ROUTING_LAYERS, start=1):
        if index not in resistance:
            sys.exit(f"no resistance for {layer}")
        cap = layer_capacitance(tables, index, len(ROUTING_LAYERS))
        rc.append(f"set_layer_rc -layer {layer} -resistance {resistance[index]:.6g} -capacitance {cap:.6g}")
    with open(f"{platform}/setRC.tcl") as handle:
        vias = [line.strip() for line in handle if line.strip().startswith("set_layer_rc -via")]
    if not vias:
        sys.exit("no via resistance in the kit's RC script")
    rc += [""] + vias + [
        "",
        "# Signal estimate over the lower routing layers, clock on the layer that carries the trunks",
        "set_wire_rc -signal -layers {M2 M3 M4}",
        "set_wire_rc -clock -layers {M4 M5}",
        "",
    ]
    # Each level's own wire capacitance, measured on its routed database, replaces the rules'
    # figure in a file of its own, which rc.tcl reads for that level.
    measured = {}
    with open(args.layer_capacitance) as handle:
        for line in handle:
            words = line.strip().split(",")
            if not line.strip() or line.startswith("#") or words[0] == "level":
                continue
            if len(words) != 3 or words[1] not in ROUTING_LAYERS:
                sys.exit(f"bad line in {args.layer_capacitance}: {line.strip()}")
            measured.setdefault(words[0], {})[words[1]] = float(words[2])
    for level, layers in sorted(measured.items()):
        own = [f"# Per-layer RC of {level}: capacitance measured on its routed database where listed", ""]
        for line in rc:
            words = line.split()
            if len(words) == 7 and words[:2] == ["set_layer_rc", "-layer"] and words[2] in layers:
                words[6] = f"{layers[words[2]]:.6g}"
                line = " ".join(words)
            if line.startswith("set_wire_rc -signal"):
                line = "set_wire_rc -signal -layers {" + " ".join(sorted(layers)) + "}"
            if not line.startswith("#"):
                own.append(line)
        with open(f"{args.out}/rc_{level}.tcl", "w") as handle:
            handle.write("\n".join(own))
    rc += [
        "# A level with measured wire capacitance reads its own figures instead",
        "foreach name {LEVEL TOP} {",
        "  if {[info exists ::env($name)]} {",
        "    set level_rc [file join [file dirname [info script]] rc_$::env($name).tcl]",
        "    if {[file exists $level_rc]} {",
        "      source $level_rc",
        "    }",
        "    break",
        "  }",
        "}",
        "",
    ]
    with open(f"{args.out}/rc.tcl", "w") as handle:
        handle.write("\n".join(rc))

    # Tracks: the kit's definitions for the routing layers, pad layer dropped
    tracks = ["# Routing tracks of the kit for M1 to M9", ""]
    with open(f"{platform}/openRoad/make_tracks.tcl") as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "make_tracks" and words[1] in ROUTING_LAYERS:
                tracks.append(line.strip())
    missing = set(ROUTING_LAYERS) - {line.split()[1] for line in tracks[2:]}
    if missing:
        sys.exit(f"no tracks for {sorted(missing)}")
    with open(f"{args.out}/tracks.tcl", "w") as handle:
        handle.write("\n".join(tracks) + "\n")


if __name__ == "__main__":
    main()
