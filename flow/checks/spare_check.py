#!/usr/bin/env python3
"""Hold a level's spare cells to the plan: clusters, ties, open outputs and reach."""

import argparse
import os
import re
import sys
from collections import Counter


class ReadError(Exception):
    pass


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, cell in cells.items():
        if cell["size"] is None:
            raise ReadError("LEF macro %s has no size" % name)
    return cells


def statements(handle, section):
    """Yields the statements of a DEF section, each as one string without its closing ';'."""
    text = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text.strip():
                raise ReadError("unfinished statement at the end of %s: %s" % (section, text.strip()[:80]))
            return
        text += " " + stripped
        while ";" in text:
            statement, text = text.split(";", 1)
            if statement.strip():
                yield statement.strip()
    raise ReadError("no END %s" % section)


COMPONENT = re.compile(r"^- (\S+) (\S+)(.*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
NET = re.compile(r"^- (\S+)(.*)$")
CONNECTION = re.compile(r"\( (\S+) (\S+)( \+ SYNTHESIZED)? \)")


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}}
    opened = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "COMPONENTS":
                opened = True
                for statement in statements(handle, "COMPONENTS"):
                    match = COMPONENT.match(statement)
                    if not match:
                        raise ReadError("component line not read: %s" % statement[:80])
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    if not place and "UNPLACED" not in rest:
                        raise ReadError("component %s has no placement" % name)
                    design["components"][name.replace("\\", "")] = {
                        "master": master,
                        "status": place.group(1) if place else "UNPLACED",
                        "x": int(place.group(2)) if place else None,
                        "y": int(place.group(3)) if place else None,
                        "orient": place.group(4) if place else None,
                    }
            elif words[0] == "NETS":
                for statement in statements(handle, "NETS"):
                    match = NET.match(statement)
                    if not match:
                        raise ReadError("net line not read: %s" % statement[:80])
                    name, rest = match.groups()
                    body = rest.split(" + ", 1)[0]
                    pins = CONNECTION.findall(body)
                    if body.replace(" ", "") and not pins and "(" in body:
                        raise ReadError("net %s has connections that were not read" % name)
                    design["nets"][name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin, _ in pins]
    if not opened or design["units"] is None:
        raise ReadError("no COMPONENTS section or no UNITS in %s" % path)
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def plan_members(cluster, ties):
    members = []
    for item in cluster.split():
        name, count = item.split(":")
        members += [name] * int(count)
    low, high = ties.split(":")
    return members, low, high


def check(args, report):
    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    units = float(design["units"])
    members, tie_low, tie_high = plan_members(args.cluster, args.ties)
    size = len(members) + 2
    prefix = args.prefix
    name_pattern = re.compile(re.escape(prefix) + r"(\d+)_(\d+)$")

    for master in set(c["master"] for c in design["components"].values()):
        if master not in cells:
            raise ReadError("master %s of the DEF is in no LEF given" % master)

    # names
    clusters = {}
    strays = []
    for name, comp in design["components"].items():
        if not name.startswith(prefix):
            continue
        match = name_pattern.match(name)
        if not match or int(match.group(2)) >= size:
            strays.append(name)
            continue
        clusters.setdefault(int(match.group(1)), {})[int(match.group(2))] = dict(comp, name=name)
    stray_nets = [n for n in design["nets"] if n.startswith(prefix) and not re.fullmatch(re.escape(prefix) + r"\d+_low", n)]
    report.rule(not strays and not stray_nets, "nothing else carries the prefix %s (%d instances, %d nets)%s"
                % (prefix, len(strays), len(stray_nets), (": " + " ".join((strays + stray_nets)[:5])) if strays or stray_nets else ""))
    report.rule(len(clusters) > 0, "%d clusters" % len(clusters))

    # counts by cluster and by type
    expected = members + [tie_low, tie_high]
    wrong = []
    for index, cluster in sorted(clusters.items()):
        found = [cluster[i]["master"] if i in cluster else None for i in range(size)]
        if found != expected:
            wrong.append(index)
    report.rule(not wrong, "every cluster holds %s and the ties %s, %s%s"
                % (" ".join("%dx %s" % (n, m) for m, n in Counter(members).items()), tie_low, tie_high,
                   " (clusters %s differ)" % wrong[:10] if wrong else ""))
    totals = Counter(c["master"] for cluster in clusters.values() for c in cluster.values())
    print("      spares by type: " + ", ".join("%s %d" % (m, n) for m, n in sorted(totals.items())))
    unfixed = [c["name"] for cluster in clusters.values() for c in cluster.values() if c["status"] != "FIXED"]
    report.rule(not unfixed, "every spare and tie cell fixed in place (%d not)" % len(unfixed))

    # ties and open outputs
    connected = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            connected[(inst, pin)] = net
    loose = []
    driven_wrong = []
    for index, cluster in sorted(clusters.items()):
        low_net = "%s%d_low" % (prefix, index)
        tie_name = "%s%d_%d" % (prefix, index, size - 2)
        tie_pins = [p for p, d in cells[tie_low]["pins"].items() if d["direction"] == "OUTPUT"]
        if not tie_pins or connected.get((tie_name, tie_pins[0])) != low_net:
            driven_wrong.append(low_net)
        for position, comp in cluster.items():
            for pin, data in cells[comp["master"]]["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                net = connected.get((comp["name"], pin))
                if data["direction"] == "INPUT" and net != low_net:
                    loose.append("%s/%s input on %s" % (comp["name"], pin, net))
                if data["direction"] == "OUTPUT" and position != size - 2 and net is not None:
                    loose.append("%s/%s output on %s" % (comp["name"], pin, net))
        if low_net in design["nets"]:
            outsiders = [i for i, _ in design["nets"][low_net] if i not in {c["name"] for c in cluster.values()}]
            if outsiders:
                loose.append("%s reaches %s" % (low_net, outsiders[0]))
    report.rule(not driven_wrong, "every cluster's tie-low cell drives its own net (%d do not)" % len(driven_wrong))
    report.rule(not loose, "every spare input on its cluster's tie-low net and every output open (%d faults)%s"
                % (len(loose), (": " + "; ".join(loose[:5])) if loose else ""))

    # reach
    centers = []
    for index, cluster in sorted(clusters.items()):
        xs, ys = [], []
        for comp in cluster.values():
            width, height = cells[comp["master"]]["size"]
            xs += [comp["x"] / units, comp["x"] / units + width]
            ys += [comp["y"] / units, comp["y"] / units + height]
        centers.append((index, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    worst = (0.0, None, None)
    logic = 0
    skip = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
    for name, comp in design["components"].items():
        cell = cells[comp["master"]]
        if name.startswith(prefix) or skip.match(comp["master"]) or cell["class"].startswith(("BLOCK", "PAD")):
            continue
        if comp["x"] is None:
            raise ReadError("logic cell %s is not placed" % name)
        width, height = cell["size"]
        x = comp["x"] / units + width / 2
        y = comp["y"] / units + height / 2
        logic += 1
        distance, nearest = min((abs(x - cx) + abs(y - cy), index) for index, cx, cy in centers) if centers else (float("inf"), None)
        if distance > worst[0]:
            worst = (distance, name, nearest)
    share = 100.0 * sum(len(c) - 2 for c in clusters.values()) / logic if logic else float("nan")
    print("      %d logic cells, %d spares (%.2f%% of the logic cells), %d tie cells"
          % (logic, sum(len(c) - 2 for c in clusters.values()), share, 2 * len(clusters)))
    report.rule(logic > 0 and worst[0] <= args.reach,
                "every logic cell within %.2f um (Manhattan) of a cluster centre: farthest %.2f um (%s, cluster %s)"
                % (args.reach, worst[0], worst[1], worst[2]))

    # held since the spares stage
    if args.reference:
        before = read_def(args.reference)
        first = {n: (c["master"], c["x"], c["y"], c["orient"]) for n, c in before["components"].items() if n.startswith(prefix)}
        last = {n: (c["master"], c["x"], c["y"], c["orient"]) for n, c in design["components"].items() if n.startswith(prefix)}
        moved = [n for n in first if first[n] != last.get(n)]
        added = [n for n in last if n not in first]
        report.rule(first and not moved and not added,
                    "the %d spare and tie cells of %s stand unchanged (%d moved, changed or gone, %d added)"
                    % (len(first), args.reference, len(moved), len(added)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", help="DEF of the spares stage, whose spares must stand unchanged")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--cluster", required=True, help="MASTER:COUNT words of one cluster")
    parser.add_argument("--ties", required=True, help="TIELOW:TIEHIGH masters")
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    args = parser.parse_args()
    print("spare check: %s, %s" % (args.level, args.def_file))
    for path in [args.def_file] + args.lef + ([args.reference] if args.reference else []):
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            print("SPARE CHECK FAILED")
            return 1
    report = Report()
    try:
        check(args, report)
    except (ReadError, KeyError, ValueError, IndexError, TypeError) as error:
        print("FAIL  could not read the inputs: %s" % (error,))
        print("SPARE CHECK FAILED")
        return 1
    print("SPARE CHECK PASS" if report.failures == 0 else "SPARE CHECK FAILED (%d rules)" % report.failures)
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
