#!/usr/bin/env python3
"""Simulator arguments for the scan shift run, from the chain files of the flow's scan stitching."""

import argparse
import pathlib
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\S+) ([HL]) (\d+) (inverting|non-inverting)$")
POSITION = re.compile(r"^\s+(\d+) (\S+) ([01])$")


def fail(message):
    sys.exit(f"scan_plan: {message}")


def read_chains(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing chain file {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        position = POSITION.match(line)
        if header:
            index, clock, edge, length, kind = header.groups()
            current = {"clock": clock, "edge": edge, "length": int(length),
                       "inverting": kind == "inverting", "flops": []}
            if int(index) in chains:
                fail(f"{path}:{number}: chain {index} listed twice")
            chains[int(index)] = current
        elif position and current is not None:
            if int(position.group(1)) != len(current["flops"]) + 1:
                fail(f"{path}:{number}: position {position.group(1)} out of order")
            current["flops"].append(position.group(2))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        fail(f"no chains in {path}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
        if chain["inverting"] != (chain["length"] % 2 == 1):
            fail(f"{path}: chain {index} of {chain['length']} QN flops is marked {'' if chain['inverting'] else 'non-'}inverting")
        if chain["edge"] != "H":
            fail(f"{path}: chain {index} shifts on the falling edge, which the shift bench does not drive")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--partition-chains", help="chain file of the partition, for the top")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in")
    parser.add_argument("--unchained", nargs="+", default=[], help="flops outside every chain, one a line with its reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.partition_chains:
        inner = read_chains(args.partition_chains)
        width = len(inner)
        for part in range(args.partitions):
            for index, chain in inner.items():
                if width * part + index in chains:
                    fail(f"chain {width * part + index} is both a top chain and a partition chain")
                chains[width * part + index] = chain

    if sorted(chains) != list(range(args.ports)):
        fail(f"chains {sorted(chains)} do not cover scan_in[{args.ports - 1}:0]")

    chained = {flop for chain in chains.values() for flop in chain["flops"]}
    for path in args.unchained:
        path = pathlib.Path(path)
        if not path.is_file():
            fail(f"missing list of unchained flops {path}")
        listed = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) < 2:
                fail(f"{path}:{number}: flop without a reason")
            if words[0] in chained:
                fail(f"{path}:{number}: {words[0]} is also in a chain")
            listed += 1
        print(f"{path}: {listed} flops outside every chain, none of them shifted")

    words = []
    for index, chain in sorted(chains.items()):
        words += [f"+scan_length{index}={chain['length']}", f"+scan_inverting{index}={int(chain['inverting'])}",
                  f"+scan_clock{index}={chain['clock']}"]
        print(f"chain {index}: {chain['length']} flops on {chain['clock']}, "
              f"{'inverting' if chain['inverting'] else 'non-inverting'}")
    pathlib.Path(args.out).write_text("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
