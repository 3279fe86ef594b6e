#!/usr/bin/env python3
"""The top's standard-cell power by register group and by cell class, for the idle and the workload run."""

import argparse
import collections
import pathlib
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
ROW = re.compile(r"^\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+(\S+)\s*$")


def fail(message):
    sys.exit(f"power_groups: {message}")


def plain(name):
    return name.replace("\\", "").strip("{}")


def register_group(name):
    name = plain(name).split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


def read_power(path):
    power = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = ROW.match(line)
        if match:
            power[plain(match.group(5))] = float(match.group(4)) * 1e3
    if not power:
        fail(f"no instance rows in {path}")
    return power


def read_nets(path):
    masters = {}
    loads = collections.defaultdict(list)
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            fail(f"unparsed line in {path}: {line}")
        inst, master = plain(fields[0]), fields[1]
        masters[inst] = master
        for load in fields[3:]:
            load_inst, pin = plain(load).rsplit("/", 1)
            loads[inst].append((load_inst, pin))
    return masters, loads


def classify(inst, master, loads):
    if master.startswith(("fakeregfile", "qm_partition")):
        return "macro"
    if FLOP.match(master):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if inst.startswith("clkbuf") or "clock_delay" in inst:
        return "clock tree"
    if master.startswith(("BUF", "INV")) and loads and all(pin in CLOCK_PINS for _, pin in loads):
        return "clock tree"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "POWER"), required=True)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    masters, loads = read_nets(args.nets)
    classes = {inst: classify(inst, master, loads[inst]) for inst, master in masters.items()}

    # Each cell goes to the register groups that it reaches forward, through logic, clock buffers
    # and gates, in equal shares. Ports, partitions and macros end a path under their own names.
    reached = {}

    def reach(inst, seen=()):
        if inst in reached:
            return reached[inst]
        if inst in seen:
            return {}
        result = collections.Counter()
        for load_inst, pin in loads.get(inst, []):
            kind = classes.get(load_inst)
            if kind == "flop":
                result[register_group(load_inst)] += 1
            elif kind in (None, "macro"):
                result[re.sub(r"\d+$", "", load_inst)] += 1
            else:
                for group, weight in reach(load_inst, seen + (inst,)).items():
                    result[group] += weight
        total = sum(result.values())
        reached[inst] = {group: weight / total for group, weight in result.items()} if total else {"(unloaded)": 1.0}
        return reached[inst]

    sys.setrecursionlimit(100000)
    runs = [(name, read_power(path)) for name, path in args.run]
    by_group = collections.defaultdict(lambda: collections.defaultdict(float))
    by_class = collections.defaultdict(lambda: collections.defaultdict(float))
    flop_count = collections.Counter()
    for inst, kind in classes.items():
        if kind == "macro":
            continue
        if kind == "flop":
            shares = {register_group(inst): 1.0}
            flop_count[register_group(inst)] += 1
        else:
            shares = reach(inst)
        for name, power in runs:
            value = power.get(inst, 0.0)
            by_class[kind][name] += value
            for group, share in shares.items():
                by_group[(group, kind)][name] += value * share

    names = [name for name, _ in runs]
    print(f"{'class':<16}" + "".join(f"{name + ' mW':>14}" for name in names))
    for kind in ("clock tree", "clock gate", "flop", "logic"):
        print(f"{kind:<16}" + "".join(f"{by_class[kind][name]:>14.4f}" for name in names))
    print(f"{'sum':<16}" + "".join(f"{sum(by_class[k][name] for k in by_class):>14.4f}" for name in names))
    print()

    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    for (group, kind), values in by_group.items():
        for name in names:
            groups[group][name] += values[name]
            groups[group][f"{kind}:{name}"] += values[name]
    first = names[0]
    print(f"{'group':<58}{'flops':>6}" + "".join(f"{name:>10}{'clk':>8}{'gate':>8}{'flop':>8}{'logic':>8}" for name in names))
    for group in sorted(groups, key=lambda g: -groups[g][first])[:args.top]:
        row = f"{group[:57]:<58}{flop_count[group]:>6}"
        for name in names:
            row += f"{groups[group][name]:>10.4f}"
            for kind in ("clock tree", "clock gate", "flop", "logic"):
                row += f"{groups[group][kind + ':' + name]:>8.4f}"
        print(row)


if __name__ == "__main__":
    main()
