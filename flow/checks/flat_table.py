#!/usr/bin/env python3
"""Table of the flat timing runs; setup is judged at the slow corner, hold at every corner."""

import argparse
import pathlib
import re
import sys

RESULT = re.compile(r"^FLAT mode=(\S+) corner=(\S+) setup_wns=(\S+) setup_tns=(\S+) hold_wns=(\S+) hold_tns=(\S+)$", re.M)
UNANNOTATED = re.compile(r"^\[WARNING STA-3366\] (\d+) nets have no parasitics", re.M)
SETUP_CORNERS = {"slow"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--stages", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = [f"{'mode':<8}{'corner':<8}{'setup WNS':>11}{'setup TNS':>13}{'hold WNS':>11}{'hold TNS':>13}"
             f"{'no RC':>7}  (ps)"]
    misses = []
    for path in args.logs:
        path = pathlib.Path(path)
        if not path.is_file():
            sys.exit(f"flat_table: missing {path}")
        text = path.read_text(errors="replace")
        result = RESULT.search(text)
        if not result:
            sys.exit(f"flat_table: no FLAT line in {path}")
        mode, corner = result.group(1), result.group(2)
        setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in result.groups()[2:])
        unannotated = UNANNOTATED.search(text)
        lines.append(f"{mode:<8}{corner:<8}{setup_wns:>11.1f}{setup_tns:>13.1f}{hold_wns:>11.1f}{hold_tns:>13.1f}"
                     f"{int(unannotated.group(1)) if unannotated else 0:>7}")
        if corner in SETUP_CORNERS and setup_wns < 0:
            misses.append(f"{mode} {corner}: setup WNS {setup_wns:.1f} ps")
        if hold_wns < 0:
            misses.append(f"{mode} {corner}: hold WNS {hold_wns:.1f} ps")

    lines.append("")
    for stage in args.stages:
        level, name, spef = stage.split()
        lines.append(f"{level}: {name} netlist, parasitics {spef}")
    lines += misses
    lines.append("FLAT TIMING " + ("FAIL" if misses else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).write_text(text)
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
