#!/usr/bin/env python3
"""Standard-cell power and cells of a level by group and by unit, from the timer's instance report."""

import argparse
import collections
import json
import pathlib
import re
import sys

# Units of each level, in the order that breaks a tie. A register, latch, clock gate or macro takes
# the first unit whose pattern matches its name, and a register that matches none belongs to the
# level's root. The delay buffers before the partitions' clock pins keep their names from the clock
# tree stage and are the one group of other cells taken by name.
UNITS = {
    "qm_partition": [
        ("queue table", r"^u_table\."),
        ("link chase", r"^u_chase\."),
        ("admission", r"^u_admit\."),
        ("count delta", r"^u_count\."),
        ("registers", r"^u_regs\."),
        ("link RAM wrappers", r"^u_ram\."),
    ],
    "beid_qm": [
        ("crossbar", r"^u_enq_xbar\.(?!.*\.u_skid\.)"),
        ("dequeue arbiter", r"^u_deq_arb\."),
        ("counters", r"^g_count\\?\[\d+\\?\]\.u_stat_count\."),
        ("register port", r"^u_reg_port\.(?!u_(ack|req)_sync\.)|^u_reg_decode\."),
        ("skid buffers", r"\.u_skid\."),
        ("synchronizers", r"^u_reg_port\.u_(ack|req)_sync\.|^u_(clk|cfg)_reset\."),
        ("free-pointer feed", r"^g_free\\?\[\d+\\?\]\.u_free_feed\."),
        ("clock root", r"^u_clock_root\."),
        ("partition clock delay buffers", r"^u_part\d+_clock_delay"),
    ],
}
ROOT_UNIT = {"qm_partition": "root-level logic", "beid_qm": "the rest"}
UNATTRIBUTED = "not attributed"
PHYSICAL_UNIT = "tap, end and filler cells"
APART = "macros and partitions (apart)"

GROUPS = ["clock tree", "clock gates", "flops", "combinational", "tie, tap, end and filler", APART]
STANDARD_GROUPS = GROUPS[:-1]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_TIELOW", "CORE_TIEHIGH", "ENDCAP", "CORE_ANTENNACELL"}
BLOCK_CLOCK_PINS = {"clk", "rclk", "wclk"}
WIDTH = 42

POWER_LINE = re.compile(r"^\s*([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+(\S+)\s*$")
LEVEL_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
ANNOTATION = re.compile(r"^(vcd|unannotated)\s+(\d+)$", re.M)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text(errors="replace")


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.kind = {}
        self.source = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.clock_pins = []
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for number, line in enumerate(read(path).splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "I" and len(fields) == 5:
                self.master[fields[1]] = fields[2]
                self.kind[fields[1]] = fields[3]
                self.source[fields[1]] = fields[4]
            elif fields[0] == "P" and len(fields) == 6:
                _, inst, pin, direction, signal, net = fields
                if direction == "OUTPUT":
                    self.outputs[inst].append(net)
                    self.drivers[net].append(inst)
                else:
                    self.inputs[inst].append(net)
                    self.loads[net].append(inst)
                    if signal == "CLOCK" or (self.kind.get(inst) == "BLOCK" and pin in BLOCK_CLOCK_PINS):
                        self.clock_pins.append((inst, net))
            elif fields[0] == "B" and len(fields) == 4:
                pass
            else:
                fail(f"line {number} of {path} not parsed: {line[:80]}")
        if not self.master:
            fail(f"no instances in {path}")

    def base(self, inst):
        return KIT_SUFFIX.sub("", self.master[inst])


def clock_tree(netlist):
    """Buffers and inverters between the clock ports and the clock pins of registers, gates and macros."""
    tree = set()
    pending = [net for _, net in netlist.clock_pins]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver in netlist.drivers.get(net, []):
            if netlist.kind[driver] == "CORE" and CLOCK_BUFFER.match(netlist.base(driver)) and driver not in tree:
                tree.add(driver)
                pending.extend(netlist.inputs[driver])
    return tree


def group_of(netlist, inst, tree):
    kind = netlist.kind[inst]
    base = netlist.base(inst)
    if kind == "BLOCK":
        return APART
    if kind in PHYSICAL_TYPES:
        return "tie, tap, end and filler"
    if kind != "CORE":
        return None
    if inst in tree:
        return "clock tree"
    if base.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(base):
        return "flops"
    return "combinational"


def cone_masks(netlist, start, step, endpoint_bit, traversable):
    """Bit mask of the endpoints reached from each traversable instance, one direction, memoized."""
    masks = {}
    for root in start:
        if root in masks:
            continue
        stack = [(root, False)]
        on_stack = set()
        while stack:
            inst, done = stack.pop()
            if done:
                mask = 0
                for neighbour in step(inst):
                    if neighbour in endpoint_bit:
                        mask |= endpoint_bit[neighbour]
                    elif neighbour in masks:
                        mask |= masks[neighbour]
                masks[inst] = mask
                on_stack.discard(inst)
                continue
            if inst in masks or inst in on_stack:
                continue
            on_stack.add(inst)
            stack.append((inst, True))
            for neighbour in step(inst):
                if neighbour not in endpoint_bit and neighbour in traversable and neighbour not in masks \
                        and neighbour not in on_stack:
                    stack.append((neighbour, False))
    return masks


def attribute(netlist, level, groups):
    """Unit of every instance: by name for registers, gates, macros and delay buffers, else by cone."""
    patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
    order = [unit for unit, _ in UNITS[level]] + [ROOT_UNIT[level]]
    named = {}
    for inst, group in groups.items():
        unit = next((unit for unit, pattern in patterns if pattern.search(inst)), None)
        if group == "flops":
            named[inst] = unit or ROOT_UNIT[level]
        elif group == "clock gates" and unit:
            named[inst] = unit
        elif group == APART and unit:
            named[inst] = unit
        elif unit == "partition clock delay buffers":
            named[inst] = unit

    # Endpoints in unit order, so that each unit owns one run of bits
    endpoints = sorted((inst for inst in named if groups[inst] in ("flops", "clock gates", APART)),
                       key=lambda inst: (order.index(named[inst]), inst))
    endpoint_bit = {inst: 1 << index for index, inst in enumerate(endpoints)}
    unit_masks = []
    for unit in order:
        bits = [index for index, inst in enumerate(endpoints) if named[inst] == unit]
        unit_masks.append((unit, ((1 << len(bits)) - 1) << bits[0] if bits else 0))

    traversable = {inst for inst, group in groups.items()
                   if group in ("clock tree", "clock gates", "combinational", "tie, tap, end and filler")}
    rest = sorted(inst for inst in traversable if inst not in named)

    def fanout(inst):
        return [load for net in netlist.outputs[inst] for load in netlist.loads.get(net, [])]

    def fanin(inst):
        return [driver for net in netlist.inputs[inst] for driver in netlist.drivers.get(net, [])]

    forward = cone_masks(netlist, rest, fanout, endpoint_bit, traversable)
    backward = None
    units = dict(named)
    rules = collections.Counter({"name": len(named)})

    def majority(mask):
        counts = [((mask & unit_mask).bit_count(), -index, unit)
                  for index, (unit, unit_mask) in enumerate(unit_masks)]
        best = max(counts)
        return best[2] if best[0] > 0 else None

    for inst in rest:
        if not netlist.inputs[inst] and not netlist.outputs[inst]:
            units[inst] = PHYSICAL_UNIT
            rules["no signal pins"] += 1
            continue
        unit = majority(forward.get(inst, 0))
        if unit:
            units[inst] = unit
            rules["fan-out cone"] += 1
            continue
        if backward is None:
            backward = cone_masks(netlist, rest, fanin, endpoint_bit, traversable)
        unit = majority(backward.get(inst, 0))
        if unit:
            units[inst] = unit
            rules["fan-in cone"] += 1
        else:
            units[inst] = UNATTRIBUTED
            rules["none"] += 1
    for inst, group in groups.items():
        if inst not in units:
            units[inst] = APART if group == APART else UNATTRIBUTED
            rules["none" if group != APART else "apart"] += 1
    return units, order + [UNATTRIBUTED, PHYSICAL_UNIT], rules


def unattributed_lines(units, netlist, shown=8):
    names = sorted(inst for inst, unit in units.items() if unit == UNATTRIBUTED)
    return [f"Not attributed: {netlist.master[name]} {name}" for name in names[:shown]] + \
        ([f"Not attributed: {len(names) - shown} more"] if len(names) > shown else [])


def classify(netlist):
    tree = clock_tree(netlist)
    groups = {}
    unknown = []
    for inst in netlist.master:
        group = group_of(netlist, inst, tree)
        if group is None:
            unknown.append(f"{inst} ({netlist.master[inst]}, {netlist.kind[inst]})")
        groups[inst] = group
    if unknown:
        fail(f"{len(unknown)} instances not classified, first {unknown[0]}")
    return groups


def instance_power(path):
    text = read(path)
    lines = text.splitlines()
    header = [index for index, line in enumerate(lines) if line.startswith("-----")]
    if not header or "Internal" not in "".join(lines[:header[0]]):
        fail(f"no instance table in {path}")
    power = {}
    for line in lines[header[0] + 1:]:
        if not line.strip():
            continue
        match = POWER_LINE.match(line)
        if not match:
            fail(f"line not parsed in {path}: {line[:80]}")
        values = [float(value) for value in match.group(1, 2, 3, 4)]
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 2e-12:
            fail(f"components do not add up to the total in {path}: {line[:80]}")
        if match.group(5) in power:
            fail(f"{match.group(5)} twice in {path}")
        power[match.group(5)] = values
    if not power:
        fail(f"no instances in {path}")
    return power


def level_power(path):
    text = read(path)
    groups = {match.group(1): [float(value) for value in match.group(2, 3, 4, 5)]
              for match in LEVEL_LINE.finditer(text)}
    for name in ("Total", "Macro"):
        if name not in groups:
            fail(f"no {name} line in the level report {path}")
    counts = {name: int(value) for name, value in ANNOTATION.findall(text)}
    if "vcd" not in counts or "unannotated" not in counts:
        fail(f"no annotation summary in {path}")
    if counts["unannotated"] > 0.01 * (counts["vcd"] + counts["unannotated"]):
        fail(f"{counts['unannotated']} pins without activity from the dump in {path}")
    return [1e3 * (total - macro) for total, macro in zip(groups["Total"], groups["Macro"])], \
        [1e3 * value for value in groups["Macro"]]


def table(title, rows, total, columns):
    lines = [title, f"{'':<{WIDTH}}" + "".join(f"{name:>11}" for name in columns) + f"{'share':>8}{'cells':>8}"]
    for name, values, cells in rows:
        share = 100 * values[3] / total if total else 0.0
        lines.append(f"{name:<{WIDTH}}" + milliwatts(values) + f"{share:>7.1f}%{cells:>8}")
    return lines


def milliwatts(values):
    return "".join(f"{value:>11.3g}" for value in values)


def power(args):
    netlist = Netlist(args.graph)
    by_instance = instance_power(args.instances)
    missing = sorted(set(netlist.master) - set(by_instance))
    extra = sorted(set(by_instance) - set(netlist.master))
    if missing or extra:
        fail(f"{len(missing)} instances without power (first {missing[:1]}), "
             f"{len(extra)} in the power report but not in the block (first {extra[:1]})")
    level_mw, macro_mw = level_power(args.level_report)
    idle_power_mw, _ = level_power(args.reference)

    groups = classify(netlist)
    units, unit_order, rules = attribute(netlist, args.level, groups)

    columns = ["internal", "switching", "leakage", "total"]
    by_group = {name: [0.0] * 4 for name in GROUPS}
    by_unit = {name: [0.0] * 4 for name in unit_order + [APART]}
    cells_group = collections.Counter()
    cells_unit = collections.Counter()
    clocking = collections.defaultdict(lambda: [0.0] * 4)
    clocking_cells = collections.Counter()
    for inst, values in by_instance.items():
        values_mw = [1e3 * value for value in values]
        group = groups[inst]
        unit = units[inst] if group != APART else APART
        for index in range(4):
            by_group[group][index] += values_mw[index]
            by_unit[unit][index] += values_mw[index]
        cells_group[group] += 1
        cells_unit[unit] += 1
        if group in ("clock tree", "clock gates"):
            origin = clock_origin(inst, group, unit)
            for index in range(4):
                clocking[origin][index] += values_mw[index]
            clocking_cells[origin] += 1

    standard = [sum(by_group[name][index] for name in STANDARD_GROUPS) for index in range(4)]
    errors = []
    for reference, name in ((level_mw, "this run's report_power"), (idle_power_mw, "the idle power check's report")):
        if abs(standard[3] - reference[3]) > 0.005 * abs(reference[3]):
            errors.append(f"groups give {standard[3]:.4f} mW, {name} {reference[3]:.4f} mW")
    if macro_mw[3] and abs(by_group[APART][3] - macro_mw[3]) > 0.005 * abs(macro_mw[3]):
        errors.append(f"macros give {by_group[APART][3]:.4f} mW, report_power {macro_mw[3]:.4f} mW")

    total = standard[3]
    lines = [f"{args.level} under +test={args.run}, standard cells at the typical corner, mW", ""]
    lines += table("By group", [(name, by_group[name], cells_group[name]) for name in STANDARD_GROUPS],
                   total, columns)
    lines.append(f"{'standard cells':<{WIDTH}}" + milliwatts(standard)
                 + f"{100.0:>7.1f}%{sum(cells_group[name] for name in STANDARD_GROUPS):>8}")
    lines.append(f"{'report_power, Total less Macro':<{WIDTH}}" + milliwatts(level_mw))
    lines.append(f"{APART:<{WIDTH}}" + milliwatts(by_group[APART])
                 + f"{'':>8}{cells_group[APART]:>8}")
    lines.append("")
    lines += table("By unit", [(name, by_unit[name], cells_unit[name]) for name in unit_order], total, columns)
    lines.append("")
    lines += table("Clock distribution", [(name, clocking[name], clocking_cells[name]) for name in sorted(clocking)],
                   total, columns)
    lines.append("")
    lines.append("Attribution: " + ", ".join(f"{name} {count}" for name, count in sorted(rules.items())))
    lines += unattributed_lines(units, netlist)
    ranked = sorted(((by_unit[name][3], name) for name in unit_order), reverse=True)[:3]
    lines.append("Largest units: " + ", ".join(f"{name} {value:.3g} mW" for value, name in ranked))
    heaviest = sorted(((values[3], inst) for inst, values in by_instance.items() if groups[inst] != APART), reverse=True)[:3]
    lines.append("Largest cells: " + ", ".join(f"{inst} ({groups[inst]}, {units[inst]}) {1e3 * value:.3g} mW"
                                             for value, inst in heaviest))
    lines += errors
    lines.append("POWER BREAKDOWN " + ("FAIL" if errors else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    pathlib.Path(args.out).write_text(text)
    pathlib.Path(args.out).with_suffix(".json").write_text(json.dumps({
        "level": args.level, "run": args.run, "columns": columns, "standard": standard,
        "groups": {name: by_group[name] for name in GROUPS}, "group_cells": dict(cells_group),
        "units": {name: by_unit[name] for name in unit_order + [APART]}, "unit_cells": dict(cells_unit),
        "clocking": dict(clocking), "clocking_cells": dict(clocking_cells), "rules": dict(rules)}, indent=1))
    if errors:
        sys.exit(1)


def clock_origin(inst, group, unit):
    if group == "clock tree":
        if "_clock_delay" in inst:
            return "tree: partition clock delay buffers"
        if inst.startswith("clkbuf_macro"):
            return "tree: register file clock buffers"
        return "tree: buffers of the tree builder"
    if inst.startswith("clockgate"):
        return "gates: inserted by synthesis"
    if "u_read_gate" in inst or "u_write_gate" in inst:
        return f"gates: register file ({unit})"
    return f"gates: {unit}"


STANDARD_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\\\S+|[\w$]+)\s*\(", re.M)


def cells(args):
    netlist = Netlist(args.graph)
    groups = classify(netlist)
    units, unit_order, rules = attribute(netlist, args.level, groups)
    counts = collections.Counter(units[inst] for inst, group in groups.items() if group != APART)
    by_group = collections.Counter(group for group in groups.values() if group != APART)

    # The flat netlist counted by itself, as the cell report does
    text = read(args.netlist)
    start = re.search(rf"^module\s+{re.escape(args.level)}\b", text, re.M)
    if not start:
        fail(f"no module {args.level} in {args.netlist}")
    body = text[start.end():text.find("endmodule", start.end())]
    flat = sum(1 for match in STANDARD_CELL.finditer(body) if not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)))

    lines = [f"{args.level} cells by unit in {args.netlist}", f"{'unit':<{WIDTH}}{'cells':>8}{'share':>8}"]
    total = sum(counts.values())
    for name in unit_order:
        if counts[name] or name != PHYSICAL_UNIT:
            lines.append(f"{name:<{WIDTH}}{counts[name]:>8}{100 * counts[name] / total:>7.1f}%")
    lines.append(f"{'all units':<{WIDTH}}{total:>8}")
    lines.append(f"{'flat netlist':<{WIDTH}}{flat:>8}")
    lines.append("By group: " + ", ".join(f"{name} {by_group[name]}" for name in STANDARD_GROUPS))
    lines.append("Attribution: " + ", ".join(f"{name} {count}" for name, count in sorted(rules.items())))
    lines += unattributed_lines(units, netlist)
    ok = total == flat
    if not ok:
        lines.append(f"the units hold {total} cells, the flat netlist {flat}")
    lines.append("UNIT CELLS " + ("PASS" if ok else "FAIL"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    pathlib.Path(args.out).write_text(text)
    pathlib.Path(args.out).with_suffix(".json").write_text(json.dumps(
        {"level": args.level, "units": {name: counts[name] for name in unit_order}, "flat": flat}, indent=1))
    if not ok:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    power_parser = commands.add_parser("power")
    power_parser.add_argument("--level", required=True, choices=sorted(UNITS))
    power_parser.add_argument("--run", required=True)
    power_parser.add_argument("--graph", required=True)
    power_parser.add_argument("--instances", required=True)
    power_parser.add_argument("--level-report", required=True)
    power_parser.add_argument("--reference", required=True, help="the idle power check's report of this level and run")
    power_parser.add_argument("--out", required=True)
    cells_parser = commands.add_parser("cells")
    cells_parser.add_argument("--level", required=True, choices=sorted(UNITS))
    cells_parser.add_argument("--graph", required=True)
    cells_parser.add_argument("--netlist", required=True)
    cells_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    power(args) if args.command == "power" else cells(args)


if __name__ == "__main__":
    main()
