#!/usr/bin/env python3
"""Insertion delay and skew of clk across the hierarchy, from the flat clock runs of each corner."""

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^CLOCK clock=(\S+) group=(\S+) pins=(\d+) early=(\S+) late=(\S+) mean=(\S+)$", re.M)
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="one log per corner, named MODE_CORNER.clock.log")
    parser.add_argument("--out")
    parser.add_argument("--rst", help="write the integration notes' clock insertion table here")
    parser.add_argument("--run", help="the run that made the logs, named in the table's title")
    args = parser.parse_args()
    if args.rst and not args.run:
        sys.exit("clock_table: --rst needs --run")

    lines = []
    by_corner = {}
    for path in args.logs:
        path = pathlib.Path(path)
        if not path.is_file():
            sys.exit(f"clock_table: missing {path}")
        corner = path.name.split(".")[0].split("_")[-1]
        groups = {(clock, group): (int(pins), float(early), float(late), float(mean))
                  for clock, group, pins, early, late, mean in LINE.findall(path.read_text(errors="replace"))}
        top_groups = {"top", "ports", "macros"}
        partitions = sorted(group for clock, group in groups if clock == "clk" and "/" not in group and group not in top_groups)
        for group in top_groups:
            if ("clk", group) not in groups:
                sys.exit(f"clock_table: no clock arrivals of the {group} group in {path}")
        if not partitions:
            sys.exit(f"clock_table: no clock arrivals of the partitions in {path}")
        by_corner[corner] = (groups, partitions)

        lines.append(f"{corner} corner, arrival of the clk edge at the register clock pins (ps, early and late derates)")
        lines.append(f"{'where':<24}{'pins':>7}{'early':>9}{'late':>9}{'spread':>9}")
        top_pins, top_early, top_late, top_mean = groups[("clk", "top")]
        lines.append(f"{'top registers':<24}{top_pins:>7}{top_early:>9.1f}{top_late:>9.1f}{top_late - top_early:>9.1f}")
        earliest, latest = top_early, top_late
        for partition in partitions:
            if ("clk", f"{partition}/clk") not in groups:
                sys.exit(f"clock_table: no arrival at {partition}/clk in {path}")
            _, pin_early, pin_late, _ = groups[("clk", f"{partition}/clk")]
            pins, early, late, _ = groups[("clk", partition)]
            lines.append(f"{partition + ' clock pin':<24}{1:>7}{pin_early:>9.1f}{pin_late:>9.1f}{pin_late - pin_early:>9.1f}")
            lines.append(f"{partition + ' own tree':<24}{pins:>7}{early - pin_early:>9.1f}{late - pin_late:>9.1f}{'':>9}")
            lines.append(f"{partition + ' registers':<24}{pins:>7}{early:>9.1f}{late:>9.1f}{late - early:>9.1f}")
            earliest, latest = min(earliest, early), max(latest, late)
        lines.append(f"{'all clk registers':<24}{'':>7}{earliest:>9.1f}{latest:>9.1f}{latest - earliest:>9.1f}")
        for name, label in (("ports", "top registers at partition ports"), ("macros", "counter register-file clock pins")):
            pins, early, late, mean = groups[("clk", name)]
            lines.append(f"{label}, {pins} pins: {early:.1f} to {late:.1f} ps, mean {mean:.1f} ps")
        lines.append(f"mean of the top registers' arrival: {top_mean:.1f} ps")
        for partition in partitions:
            _, early, late, _ = groups[("clk", partition)]
            lines.append(f"{partition} registers against the top's: late {late - top_late:+.1f} ps, early {early - top_early:+.1f} ps")
        if ("cfg_clk", "top") in groups:
            pins, early, late, _ = groups[("cfg_clk", "top")]
            lines.append(f"cfg_clk, {pins} top registers: {early:.1f} to {late:.1f} ps")
        lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.out:
        pathlib.Path(args.out).write_text(text + "\n")
    if args.rst:
        pathlib.Path(args.rst).write_text(insertion_table(by_corner, args.run))


def span(values):
    early = min(value[1] for value in values)
    late = max(value[2] for value in values)
    return f"{early:.0f} to {late:.0f}"


def insertion_table(by_corner, run):
    """The integration notes' table of clk insertion, with the figure that the chip balances against."""
    corners = [corner for corner in ("slow", "fast") if corner in by_corner]
    if corners != ["slow", "fast"]:
        sys.exit("clock_table: the insertion table needs the slow and the fast corner")
    rows = [
        ("partition clock pins", lambda groups, partitions: span([groups[("clk", f"{p}/clk")] for p in partitions])),
        ("the partitions' own trees (pin to registers)", lambda groups, partitions: span(
            [(0, groups[("clk", p)][1] - groups[("clk", f"{p}/clk")][1], groups[("clk", p)][2] - groups[("clk", f"{p}/clk")][2])
             for p in partitions])),
        ("partition registers", lambda groups, partitions: span([groups[("clk", p)] for p in partitions])),
        ("top registers at partition ports, mean", lambda groups, partitions: f"{groups[('clk', 'ports')][3]:.0f}"),
        ("all top registers", lambda groups, partitions: span([groups[("clk", "top")]])),
        ("counter register-file clock pins", lambda groups, partitions: span([groups[("clk", "macros")]])),
    ]
    lines = [
        f".. Generated by flow/checks/clock_table.py from the flat clock runs of make clock-tree-report.",
        ".. Edit the generator, not this file.",
        "",
        f".. list-table:: Clock insertion of ``clk``, ps, early to late derate ({run})",
        "   :header-rows: 1",
        "",
        "   * - Sinks",
        "     - SS",
        "     - FF",
    ]
    for label, cell in rows:
        lines.append(f"   * - {label}")
        for corner in corners:
            lines.append(f"     - {cell(*by_corner[corner])}")
    slow_mean = by_corner["slow"][0][("clk", "top")][3]
    fast_mean = by_corner["fast"][0][("clk", "top")][3]
    lines += [
        "",
        "The chip balances its ``clk`` against the mean insertion of the top's registers,",
        f"{slow_mean:.0f} ps at SS and {fast_mean:.0f} ps at FF, midway between the early and late",
        "derates, since the top's port registers are the ones that meet the chip's own.",
    ]
    if all(("cfg_clk", "top") in by_corner[corner][0] for corner in corners):
        slow_cfg = by_corner["slow"][0][("cfg_clk", "top")]
        fast_cfg = by_corner["fast"][0][("cfg_clk", "top")]
        lines += [
            f"The ``cfg_clk`` tree, asynchronous to ``clk``, reaches its {slow_cfg[0]:,} registers at",
            f"{span([slow_cfg])} ps at SS and {span([fast_cfg])} ps at FF.",
        ]
    lines.append("")
    return "\n".join(lines)


if __name__ == "__main__":
    main()
