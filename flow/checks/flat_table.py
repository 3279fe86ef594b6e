#!/usr/bin/env python3
"""Table of the flat timing runs; setup is judged at the slow corner, hold at every corner.

The worst hold path across the partition boundary, each way, between registers, must also agree with
the top's sign-off timing of the same layout, which times the partitions through their views.
"""

import argparse
import hashlib
import pathlib
import re
import sys

RESULT = re.compile(r"^FLAT mode=(\S+) corner=(\S+) setup_wns=(\S+) setup_tns=(\S+) hold_wns=(\S+) hold_tns=(\S+)$", re.M)
UNANNOTATED = re.compile(r"^\[WARNING STA-3366\] (\d+) nets have no parasitics", re.M)
BOUNDARY = re.compile(r"^FLAT BOUNDARY mode=(\S+) corner=(\S+) into=(\S+) out=(\S+)$", re.M)
SETUP_CORNERS = {"slow"}
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def flat_boundary(text, path):
    """Worst boundary hold into and out of the partitions, in ps, with the path's two ends."""
    result = BOUNDARY.search(text)
    if not result:
        sys.exit(f"flat_table: no FLAT BOUNDARY line in {path}")
    sides = {}
    for side, value in zip(("into", "out"), result.groups()[2:]):
        words = value.split("|")
        if len(words) != 3:
            sys.exit(f"flat_table: no boundary path {side} the partitions in {path}")
        sides[side] = (float(words[0]), words[1], words[2])
    return sides


def signoff_boundary(folder, mode, corner, partitions):
    """The same two figures from the sign-off run's hold slack of every endpoint, in ps."""
    facts = pathlib.Path(folder) / "timing" / mode / SIGNOFF_CORNERS.get(corner, corner) / "sta.tsv"
    if not facts.is_file():
        sys.exit(f"flat_table: no sign-off timing of {mode} at {corner} ({facts})")
    prefixes = tuple(f"{partition}/" for partition in partitions)
    sides = {}
    rows = 0
    for line in facts.read_text(errors="replace").splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7:
            sys.exit(f"flat_table: unread slack line in {facts}: {line}")
        rows += 1
        slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
        found = []
        if end.startswith(prefixes) and "/" in start:
            found.append("into")
        if start.startswith(prefixes) and not end.startswith(prefixes) and "/" in end:
            found.append("out")
        for side in found:
            if side not in sides or slack < sides[side][0]:
                sides[side] = (slack, start, end)
    if rows == 0:
        sys.exit(f"flat_table: no hold slack in {facts}")
    for side in ("into", "out"):
        if side not in sides:
            sys.exit(f"flat_table: no boundary path {side} the partitions in {facts}")
    return sides


def same_layout(folder, top_def, views):
    """The sign-off run must have timed this layout with these views."""
    exported = pathlib.Path(folder) / "layout" / "final.def"
    if not exported.is_file():
        sys.exit(f"flat_table: no layout in the sign-off run {folder}")
    if digest(exported) != digest(top_def):
        sys.exit(f"flat_table: the sign-off run {folder} timed another layout than {top_def}")
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        sys.exit(f"flat_table: no report.json in the sign-off run {folder}")
    for view in views:
        if pathlib.Path(view).stat().st_mtime > report.stat().st_mtime:
            sys.exit(f"flat_table: {view} was written after the sign-off run {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--stages", action="append", default=[])
    parser.add_argument("--out")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder (--out of its run)")
    parser.add_argument("--top-def", required=True, help="DEF of the top's final database")
    parser.add_argument("--views", nargs="+", required=True, help="the partition's timing views")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--boundary-ps", type=float, required=True)
    args = parser.parse_args()
    same_layout(args.signoff, args.top_def, args.views)
    boundary = [f"{'mode':<8}{'corner':<8}{'side':<6}{'flat':>8}{'sign-off':>10}{'apart':>8}  worst path in flat timing (ps)"]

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

        flat_sides = flat_boundary(text, path)
        signoff_sides = signoff_boundary(args.signoff, mode, corner, args.partitions)
        for side in ("into", "out"):
            flat_slack, start, end = flat_sides[side]
            signoff_slack = signoff_sides[side][0]
            apart = signoff_slack - flat_slack
            boundary.append(f"{mode:<8}{corner:<8}{side:<6}{flat_slack:>8.1f}{signoff_slack:>10.1f}{apart:>+8.1f}  {start} to {end}")
            if abs(apart) > args.boundary_ps:
                misses.append(f"{mode} {corner}: boundary hold {side} the partitions {flat_slack:.1f} ps flat, "
                              f"{signoff_slack:.1f} ps at sign-off, more than {args.boundary_ps:g} ps apart")

    lines.append("")
    lines += boundary
    lines.append(f"sign-off timing from {args.signoff}")
    lines.append("")
    for stage in args.stages:
        level, name, *spefs = stage.split()
        lines.append(f"{level}: {name} netlist, parasitics {', '.join(sorted(set(spefs)))}")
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
