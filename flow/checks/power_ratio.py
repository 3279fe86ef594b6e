#!/usr/bin/env python3
"""Idle against full-load standard-cell power: the runs' windows, and the ratio from the power reports."""

import argparse
import pathlib
import re
import sys

UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
ANNOTATION = re.compile(r"^(vcd|unannotated)\s+(\d+)$", re.M)


def fail(message):
    sys.exit(f"power_ratio: {message}")


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text(errors="replace")


def window(args):
    log = read(args.log)
    edges = []
    for name in (f"{args.run}_start_ns", f"{args.run}_end_ns"):
        match = re.search(rf"^FIGURE {name} ([\d.]+)$", log, re.M)
        if not match:
            fail(f"no FIGURE {name} in {args.log}")
        edges.append(float(match.group(1)))
    with open(args.vcd, errors="replace") as handle:
        header = ""
        for line in handle:
            header += line
            if "$enddefinitions" in line or len(header) > 100000:
                break
    scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not scale or scale.group(2) not in UNITS:
        fail(f"no time scale in {args.vcd}")
    step_fs = int(scale.group(1)) * UNITS[scale.group(2)]
    begin, end = (round(ns * 1e6 / step_fs) for ns in edges)
    if end <= begin:
        fail(f"empty {args.run} window in {args.log}")
    print(begin, end)


def standard_cell_mw(path):
    text = read(path)
    groups = {match.group(1): float(match.group(5)) for match in GROUP.finditer(text)}
    if "Total" not in groups or "Macro" not in groups:
        fail(f"no power groups in {path}")
    counts = {name: int(value) for name, value in ANNOTATION.findall(text)}
    if "vcd" not in counts or "unannotated" not in counts:
        fail(f"no annotation summary in {path}")
    if counts["unannotated"] > 0.01 * (counts["vcd"] + counts["unannotated"]):
        fail(f"{counts['unannotated']} of {counts['vcd'] + counts['unannotated']} pins have no activity "
             f"from the dump in {path}, so the simulated netlist is not the one timed")
    return 1e3 * (groups["Total"] - groups["Macro"])


def ratio(args):
    lines = [f"{'level':<30}{'idle mW':>10}{'load mW':>10}{'idle %':>8}"]
    powers = {}
    for level, idle_report, load_report in args.level:
        idle = standard_cell_mw(idle_report)
        load = standard_cell_mw(load_report)
        if load <= 0:
            fail(f"no full-load power in {load_report}")
        powers[level] = (idle, load)
        lines.append(f"{level:<30}{idle:>10.3f}{load:>10.3f}{100 * idle / load:>8.1f}")

    # The block idles as a whole: the top with every instance of the partition
    top, part, count = args.block
    if top not in powers or part not in powers:
        fail(f"no power of {top} or {part} for the block")
    idle = powers[top][0] + int(count) * powers[part][0]
    load = powers[top][1] + int(count) * powers[part][1]
    share = 100 * idle / load
    name = f"{top} with {count} {part}"
    lines.append(f"{name:<30}{idle:>10.3f}{load:>10.3f}{share:>8.1f}")
    lines.append("")
    lines.append("Standard cells only, at the typical corner, with the activity of a zero-delay netlist simulation.")
    lines.append(f"Each {part} is taken as the one measured. The limit of {args.max_pct:g}% holds for the block.")
    over = share > args.max_pct
    if over:
        lines.append(f"idle power of the block is {share:.1f}% of full load, above {args.max_pct:g}%")

    # goals of the release: a level's own share, and power below an earlier release's
    for level, limit in args.level_max or []:
        if level not in powers:
            fail(f"no power of {level} for its idle limit")
        level_share = 100 * powers[level][0] / powers[level][1]
        lines.append(f"{level} idles at {level_share:.1f}% of its full load, limit {float(limit):g}%")
        if level_share > float(limit):
            lines.append(f"idle power of {level} is above its limit")
            over = True
    for level, idle_mw, load_mw, release in args.below or []:
        if level not in powers:
            fail(f"no power of {level} to hold against release {release}")
        idle, load = powers[level]
        lines.append(f"{level} against release {release}: idle {idle:.3f} < {float(idle_mw):g} mW, "
                     f"full load {load:.3f} < {float(load_mw):g} mW")
        if not (idle < float(idle_mw) and load < float(load_mw)):
            lines.append(f"standard-cell power of {level} is not below release {release}'s")
            over = True
    lines.append("IDLE POWER " + ("FAIL" if over else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).write_text(text)
    if over:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("window", help="begin and end of a run's window in the dump's time steps")
    window_parser.add_argument("log")
    window_parser.add_argument("vcd")
    window_parser.add_argument("run")
    ratio_parser = commands.add_parser("ratio")
    ratio_parser.add_argument("--level", nargs=3, action="append", required=True,
                              metavar=("LEVEL", "IDLE_REPORT", "LOAD_REPORT"))
    ratio_parser.add_argument("--block", nargs=3, required=True, metavar=("TOP", "PARTITION", "COUNT"))
    ratio_parser.add_argument("--max-pct", type=float, required=True)
    ratio_parser.add_argument("--level-max", nargs=2, action="append", metavar=("LEVEL", "PCT"))
    ratio_parser.add_argument("--below", nargs=4, action="append", metavar=("LEVEL", "IDLE_MW", "LOAD_MW", "RELEASE"))
    ratio_parser.add_argument("--out")
    args = parser.parse_args()
    window(args) if args.command == "window" else ratio(args)


if __name__ == "__main__":
    main()
