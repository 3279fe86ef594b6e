#!/usr/bin/env python3
"""Write the top grid's feed points into the sign-off configuration's [power] sources.

Reads the feed points that the top's power grid stage writes (net, layer, x, y in um) and
replaces the sources.VDD and sources.VSS lists in the configuration, so that the points follow
the die when it changes. With --check it only compares them and fails on a difference.
"""

import re
import sys


def main():
    check = "--check" in sys.argv[1:]
    points_path, config_path = [arg for arg in sys.argv[1:] if arg != "--check"]
    points = {}
    with open(points_path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                sys.exit(f"bad feed point line: {line.strip()}")
            points.setdefault(words[0], []).append(f'["{words[1]}", {float(words[2]):.3f}, {float(words[3]):.3f}]')
    if sorted(points) != ["VDD", "VSS"]:
        sys.exit(f"expected feed points of VDD and VSS, found {sorted(points)}")
    text = open(config_path).read()
    for net, entries in points.items():
        rows = [", ".join(entries[i:i + 3]) for i in range(0, len(entries), 3)]
        block = f"sources.{net} = [\n  " + ",\n  ".join(rows) + "\n]"
        text, count = re.subn(rf"sources\.{net} = \[.*?\n\]", block, text, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"no sources.{net} list in {config_path}")
    if check:
        if text != open(config_path).read():
            sys.exit(f"{config_path}: the [power] sources differ from the grid's feed points in {points_path}; "
                     f"run make {config_path.split('/')[-1].split('.')[0]}-power-sources")
        print(f"{config_path}: [power] sources match {points_path}")
        return
    with open(config_path, "w") as handle:
        handle.write(text)
    print(f"{config_path}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
