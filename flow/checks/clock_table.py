#!/usr/bin/env python3
"""Insertion delay and skew of clk across the hierarchy, from the flat clock runs of each corner."""

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^CLOCK clock=(\S+) group=(\S+) pins=(\d+) early=(\S+) late=(\S+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="one log per corner, named MODE_CORNER.clock.log")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    for path in args.logs:
        path = pathlib.Path(path)
        if not path.is_file():
            sys.exit(f"clock_table: missing {path}")
        corner = path.name.split(".")[0].split("_")[-1]
        groups = {(clock, group): (int(pins), float(early), float(late))
                  for clock, group, pins, early, late in LINE.findall(path.read_text(errors="replace"))}
        partitions = sorted(group for clock, group in groups if clock == "clk" and "/" not in group and group != "top")
        if ("clk", "top") not in groups or not partitions:
            sys.exit(f"clock_table: no clock arrivals of the top and its partitions in {path}")

        lines.append(f"{corner} corner, arrival of the clk edge at the register clock pins (ps, early and late derates)")
        lines.append(f"{'where':<24}{'pins':>7}{'early':>9}{'late':>9}{'spread':>9}")
        top_pins, top_early, top_late = groups[("clk", "top")]
        lines.append(f"{'top registers':<24}{top_pins:>7}{top_early:>9.1f}{top_late:>9.1f}{top_late - top_early:>9.1f}")
        earliest, latest = top_early, top_late
        for partition in partitions:
            if ("clk", f"{partition}/clk") not in groups:
                sys.exit(f"clock_table: no arrival at {partition}/clk in {path}")
            _, pin_early, pin_late = groups[("clk", f"{partition}/clk")]
            pins, early, late = groups[("clk", partition)]
            lines.append(f"{partition + ' clock pin':<24}{1:>7}{pin_early:>9.1f}{pin_late:>9.1f}{pin_late - pin_early:>9.1f}")
            lines.append(f"{partition + ' own tree':<24}{pins:>7}{early - pin_early:>9.1f}{late - pin_late:>9.1f}{'':>9}")
            lines.append(f"{partition + ' registers':<24}{pins:>7}{early:>9.1f}{late:>9.1f}{late - early:>9.1f}")
            earliest, latest = min(earliest, early), max(latest, late)
        lines.append(f"{'all clk registers':<24}{'':>7}{earliest:>9.1f}{latest:>9.1f}{latest - earliest:>9.1f}")
        for partition in partitions:
            _, early, late = groups[("clk", partition)]
            lines.append(f"{partition} registers against the top's: late {late - top_late:+.1f} ps, early {early - top_early:+.1f} ps")
        if ("cfg_clk", "top") in groups:
            pins, early, late = groups[("cfg_clk", "top")]
            lines.append(f"cfg_clk, {pins} top registers: {early:.1f} to {late:.1f} ps")
        lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.out:
        pathlib.Path(args.out).write_text(text + "\n")


if __name__ == "__main__":
    main()
