#!/usr/bin/env python3
"""Flow correlation of a routed level.

The flow's per-layer wire RC (set_layer_rc) is compared with an extraction of the routed database.
Every routed net gives one equation, its extracted capacitance (or resistance) against its wire
length on each layer, and a least-squares fit over all nets gives the extracted value per layer.
Then the post-CTS setup slack of the flow is compared with sign-off's.
"""

import argparse
import json
import pathlib
import re
import sys

import numpy

LAYER_RC = re.compile(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", re.M)
VIA_RC = re.compile(r"^set_layer_rc -via (\S+) -resistance (\S+)", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"correlation: {message}")


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


def read_flow_rc(path):
    text = read(path).read_text()
    layers = {name: (float(r), float(c)) for name, r, c in LAYER_RC.findall(text)}
    vias = {name: float(r) for name, r in VIA_RC.findall(text)}
    if not layers:
        fail(f"no set_layer_rc lines in {path}")
    return layers, vias


def normal(name):
    return name.replace("\\", "")


def read_def_wires(path, layers):
    """Wire length per layer (um) and via count per cut layer of every routed net."""
    nets = {}
    units = None
    in_nets = False
    name = None
    with open(read(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                break
            elif in_nets and words[0] == "-":
                name = normal(words[1])
                nets[name] = {}
            elif in_nets and name and words[0] in ("+", "NEW") and len(words) > 2:
                if words[0] == "+" and words[1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    continue
                layer = words[2] if words[0] == "+" else words[1]
                if layer not in layers:
                    continue
                rest = line.split(layer, 1)[1]
                rest = rest.split("RECT")[0]
                points = POINT.findall(rest)
                previous = None
                for x, y in points:
                    if previous:
                        x = previous[0] if x == "*" else float(x)
                        y = previous[1] if y == "*" else float(y)
                        length = abs(x - previous[0]) + abs(y - previous[1])
                        nets[name][layer] = nets[name].get(layer, 0.0) + length
                    else:
                        x, y = float(x), float(y)
                    previous = (x, y)
                tail = rest.rsplit(")", 1)[-1].split()
                if tail and tail[0] not in (";", "+") and re.match(r"VIA(\d)(\d)", tail[0]):
                    cut = "V" + min(re.match(r"VIA(\d)(\d)", tail[0]).groups())
                    nets[name][cut] = nets[name].get(cut, 0) + 1
    if units is None or not nets:
        fail(f"no routed nets in {path}")
    for wires in nets.values():
        for key in wires:
            if not key.startswith("V"):
                wires[key] /= units
    return nets


def read_spef(path):
    """Total capacitance (fF) and the sum of resistances (ohm) of every net."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    current = None
    with open(read(path)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                current = normal(names.get(words[1], words[1]))
                nets[current] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "map" and re.match(r"\*\d+\s+\S", line):
                key, value = line.split()[:2]
                names[key] = value
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "res" and current:
                words = line.split()
                if len(words) == 4:
                    nets[current][1] += float(words[3]) * res_scale
    if not nets or cap_scale is None or res_scale is None:
        fail(f"no nets or units in {path}")
    return nets


def fit(rows, targets):
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(targets), rcond=None)
    return solution


def wns_ps(cts_report, signoff_report, mode, corner):
    text = read(cts_report).read_text()
    wns = re.search(r"^setup WNS (\S+) ps", text, re.M)
    first = re.search(r"^slack\s+depth.*\n\s*(-?[\d.]+)\s", text, re.M)
    if not wns or not first:
        fail(f"no setup WNS and worst path in {cts_report}")
    post_cts = min(float(wns.group(1)), float(first.group(1))) if float(wns.group(1)) < 0 else float(first.group(1))
    if not pathlib.Path(signoff_report).is_file():
        return post_cts, None
    figures = json.loads(pathlib.Path(signoff_report).read_text()).get("figures", {})
    key = f"setup_slack_{mode}_{corner}_ns"
    if figures.get(key) is None:
        return post_cts, None
    return post_cts, 1e3 * float(figures[key])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--min-share", type=float, required=True, help="least share of the wire for a layer to be judged, in %%")
    parser.add_argument("--cap-pct", type=float, required=True)
    parser.add_argument("--res-pct", type=float, required=True)
    parser.add_argument("--cts-report", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--wns-ps", type=float, required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    layers, vias = read_flow_rc(args.rc)
    missing = [layer for layer in args.layers if layer not in layers]
    if missing:
        fail(f"no set_layer_rc for {' '.join(missing)} in {args.rc}")
    wires = read_def_wires(args.def_file, set(args.layers))
    extracted = read_spef(args.spef)
    cuts = sorted(cut for cut in vias if any(cut in net for net in wires.values()))

    # One row per net that has wires and an extraction
    rows_c, rows_r, caps, resistances = [], [], [], []
    for name, net in wires.items():
        if name not in extracted or not any(net.get(layer, 0) for layer in args.layers):
            continue
        lengths = [net.get(layer, 0.0) for layer in args.layers]
        counts = [net.get(cut, 0) for cut in cuts]
        rows_c.append(lengths)
        rows_r.append(lengths + counts)
        caps.append(extracted[name][0])
        resistances.append(extracted[name][1])
    if len(caps) < 100:
        fail(f"only {len(caps)} nets of {args.def_file} found in {args.spef}")
    cap_fit = fit(rows_c, caps)
    res_fit = fit(rows_r, resistances)
    totals = numpy.array(rows_c).sum(axis=0)
    shares = 100 * totals / totals.sum()

    lines = [f"{args.level}: {len(caps)} routed nets, {totals.sum():.0f} um of wire",
             f"{'layer':<7}{'wire %':>8}{'flow C':>9}{'extr C':>9}{'C diff %':>10}{'flow R':>9}{'extr R':>9}{'R diff %':>10}",
             f"{'':<7}{'':>8}{'fF/um':>9}{'fF/um':>9}{'':>10}{'ohm/um':>9}{'ohm/um':>9}"]
    misses = []
    for index, layer in enumerate(args.layers):
        flow_r, flow_c = layers[layer][0] * 1e3, layers[layer][1]
        cap, res = cap_fit[index], res_fit[index]
        cap_diff = 100 * (flow_c - cap) / cap if cap > 0 else float("inf")
        res_diff = 100 * (flow_r - res) / res if res > 0 else float("inf")
        judged = shares[index] >= args.min_share
        lines.append(f"{layer:<7}{shares[index]:>8.1f}{flow_c:>9.4f}{cap:>9.4f}{cap_diff:>10.1f}"
                     f"{flow_r:>9.2f}{res:>9.2f}{res_diff:>10.1f}{'' if judged else '  not judged'}")
        if judged and abs(cap_diff) > args.cap_pct:
            misses.append(f"{layer}: capacitance {cap_diff:+.1f}%, limit {args.cap_pct:g}%")
        if judged and abs(res_diff) > args.res_pct:
            misses.append(f"{layer}: resistance {res_diff:+.1f}%, limit {args.res_pct:g}%")
    for offset, cut in enumerate(cuts):
        lines.append(f"{cut:<7}{'':>8}{'':>9}{'':>9}{'':>10}{vias[cut] * 1e3:>9.2f}{res_fit[len(args.layers) + offset]:>9.2f}"
                     f"  ohm per via, not judged")

    post_cts, signoff = wns_ps(args.cts_report, args.signoff_report, "func", "SS")
    lines.append("")
    if signoff is None:
        lines.append(f"setup worst slack, func at SS: post-CTS {post_cts:.1f} ps, sign-off has none")
        misses.append(f"no setup_slack_func_SS_ns in {args.signoff_report}, or no such report")
    else:
        lines.append(f"setup worst slack, func at SS: post-CTS {post_cts:.1f} ps, sign-off {signoff:.1f} ps, "
                     f"difference {post_cts - signoff:+.1f} ps (limit {args.wns_ps:g} ps)")
        if abs(post_cts - signoff) > args.wns_ps:
            misses.append(f"post-CTS setup slack is {post_cts - signoff:+.1f} ps from sign-off's")
    lines.append(f"layers under {args.min_share:g}% of the wire are not judged; extraction {args.spef}")
    lines += misses
    lines.append("CORRELATION " + ("FAIL" if misses else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
