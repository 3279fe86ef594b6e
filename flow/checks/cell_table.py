#!/usr/bin/env python3
"""Cell counts by threshold and utilization of each level's synthesized and placed netlists."""

import argparse
import pathlib
import re
import subprocess
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:\\\S+|[\w$]+)\s*\(", re.M)
THRESHOLD = re.compile(r"^(RVT|LVT|SLVT) (\d+) \(([\d.]+)%\)$", re.M)
AREA = re.compile(r"^AREA core_um2=([\d.]+) macro_um2=([\d.]+) macros=(\d+)$", re.M)


def fail(message):
    sys.exit(f"cell_table: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def netlist_area(path, top, sizes):
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    area = 0.0
    for match in INSTANCE.finditer(body):
        master = match.group(1)
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} in {path}")
        area += sizes[master]
    return area


def threshold_counts(report_script, path, top, max_slvt):
    run = subprocess.run([sys.executable, report_script, str(path), top, "--max-slvt", str(max_slvt)],
                         capture_output=True, text=True)
    counts = {name: (int(count), float(share)) for name, count, share in THRESHOLD.findall(run.stdout)}
    if set(counts) != {"RVT", "LVT", "SLVT"}:
        fail(f"cell report of {path} gave no threshold counts:\n{run.stdout}{run.stderr}")
    over = run.returncode != 0
    if over and "SLVT share" not in run.stderr:
        fail(f"cell report of {path} failed:\n{run.stderr}")
    return counts, over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--row", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "STAGE", "NETLIST", "AREA_FILE"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-report", required=True)
    parser.add_argument("--max-slvt", type=float, required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    header = f"{'level':<14}{'stage':<8}{'cells':>8}{'RVT':>8}{'LVT':>8}{'SLVT':>8}{'SLVT %':>8}" \
             f"{'cell um2':>11}{'free um2':>11}{'util %':>8}"
    lines = [header, "-" * len(header)]
    problems = []
    for level, stage, netlist, area_file in args.row:
        netlist = pathlib.Path(netlist)
        area_file = pathlib.Path(area_file)
        for path in (netlist, area_file):
            if not path.is_file():
                fail(f"missing {path}")
        area = AREA.search(area_file.read_text())
        if not area:
            fail(f"no AREA line in {area_file}")
        free = float(area.group(1)) - float(area.group(2))
        if free <= 0:
            fail(f"no core left beside the macros in {area_file}")

        counts, over = threshold_counts(args.cell_report, netlist, level, args.max_slvt)
        cells = sum(count for count, _ in counts.values())
        cell_area = netlist_area(netlist, level, sizes)
        lines.append(f"{level:<14}{stage:<8}{cells:>8}{counts['RVT'][0]:>8}{counts['LVT'][0]:>8}"
                     f"{counts['SLVT'][0]:>8}{counts['SLVT'][1]:>8.1f}{cell_area:>11.1f}{free:>11.1f}"
                     f"{100 * cell_area / free:>8.1f}")
        if over:
            problems.append(f"{level} {stage}: SLVT {counts['SLVT'][1]:.1f}% of cells, above {args.max_slvt:g}%")

    lines.append("")
    lines.append(f"utilization: standard-cell area over the core less the macros; SLVT limit {args.max_slvt:g}%")
    lines += problems
    lines.append("CELL REPORT " + ("FAIL" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).write_text(text)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
