#!/usr/bin/env python3
"""Wires and vias of the nets that a metal patch routed again, from two DEF files"""

import argparse
import collections
import re
import sys


def read_nets(path):
    """Each net's text in the NETS section, and the DEF's units"""
    nets = {}
    units = None
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = []
                if name is not None:
                    nets[name].append(stripped)
    if units is None or not nets:
        sys.exit(f"patch_wires: FAIL, {path} has no units or no NETS section")
    return nets, units


def measure(lines, units):
    """Wire length per layer (um) and vias per name of one net"""
    lengths = collections.Counter()
    vias = collections.Counter()
    text = " ".join(lines)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = statement.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        previous = None
        for x, y in points:
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) if previous \
                else (int(x), int(y))
            if previous is not None:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
        after = statement[statement.rfind(")") + 1:].replace(";", " ").split() if ")" in statement else []
        if after and after[0] not in ("RECT", "VIRTUAL", "+") and not after[0].startswith("("):
            vias[after[0]] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the start database")
    parser.add_argument("after", help="DEF of the patched database")
    args = parser.parse_args()

    before, units = read_nets(args.before)
    after, units_after = read_nets(args.after)
    if units != units_after:
        sys.exit("patch_wires: FAIL, the two DEF files have different units")
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    rewired = [name for name in changed if connections(before.get(name, [])) != connections(after.get(name, []))]
    rerouted = [name for name in changed if name not in rewired]
    tapers = [name for name in rerouted if shapes(before[name]) == shapes(after[name])]
    print(f"patch_wires: {len(changed)} nets differ, {len(rewired)} with their pins changed: {' '.join(rewired)}")
    print(f"patch_wires: {len(rerouted)} with the same pins, routed again: {' '.join(rerouted)}")
    print(f"patch_wires: {len(tapers)} of these differ only in the TAPER keyword, with the same shapes")
    for title, names in (("nets with their pins changed", rewired), ("nets routed again with the same pins", rerouted),
                         ("every net that differs", changed)):
        report(title, names, before, after, units)


def shapes(lines):
    """The routing statements of a net, in any order and without TAPER"""
    text = " ".join(lines).replace(" TAPER", "")
    return sorted(statement.strip().rstrip(";").strip() for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:])


def connections(lines):
    """The pin list of a net, ahead of its routing"""
    text = " ".join(lines)
    return re.split(r"\+ (?:ROUTED|USE|SOURCE|FIXED|COVER|NOSHIELD)", text)[0]


def report(title, names, before, after, units):
    totals = {"before": collections.Counter(), "after": collections.Counter()}
    via_totals = {"before": collections.Counter(), "after": collections.Counter()}
    for name in names:
        for side, nets in (("before", before), ("after", after)):
            lengths, vias = measure(nets.get(name, []), units)
            totals[side].update(lengths)
            via_totals[side].update(vias)
    print(f"\n{title}: {len(names)}")
    print(f"{'layer':<10} {'before_um':>10} {'after_um':>10} {'added_um':>10}")
    for layer in sorted(set(totals["before"]) | set(totals["after"])):
        first, second = totals["before"][layer], totals["after"][layer]
        print(f"{layer:<10} {first:10.2f} {second:10.2f} {second - first:10.2f}")
    first, second = sum(totals["before"].values()), sum(totals["after"].values())
    print(f"{'total':<10} {first:10.2f} {second:10.2f} {second - first:10.2f}")
    print(f"{'via':<10} {'before':>10} {'after':>10} {'added':>10}")
    for via in sorted(set(via_totals["before"]) | set(via_totals["after"])):
        first, second = via_totals["before"][via], via_totals["after"][via]
        print(f"{via:<10} {first:10d} {second:10d} {second - first:10d}")

if __name__ == "__main__":
    main()
