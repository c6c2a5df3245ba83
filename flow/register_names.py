#!/usr/bin/env python3
"""Give a resynthesized netlist's registers the instance names of a reference synthesis"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|[^\s(]+)\s*\(", re.M)
OUTPUT = re.compile(r"\.Q\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def registers(text):
    """Map each flop's output net to its instance name"""
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(3).strip()
        if not re.match(r"sg13g2_s?df", cell):
            continue
        end = text.index(");", match.end())
        output = OUTPUT.search(text, match.end(), end)
        if output is None:
            sys.exit(f"register_names: FAIL, {name} ({cell}) has no Q connection")
        found[output.group(1).strip()] = name
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the new synthesis")
    parser.add_argument("reference", help="the synthesis whose register names the layout keeps")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    reference = registers(open(args.reference).read())
    new = registers(text)
    if not new or not reference:
        sys.exit("register_names: FAIL, a netlist holds no register")

    # Registers named after their RTL signal keep their names. An automatic
    # name (_NNN_) follows the numbering of one synthesis, so take the name
    # that the reference gave the register with the same output net.
    renames = {}
    for net, name in new.items():
        if not re.fullmatch(r"_\d+_", name):
            continue
        if net in reference:
            renames[name] = reference[net]
        else:
            print(f"register_names: {name} drives {net}, which no reference register drives; it keeps an own name")
    wanted = set(renames.values())

    # Move every other automatic cell name out of the way, then apply
    def rename(match):
        name = match.group(3).strip()
        if name in renames:
            name = renames[name]
        elif re.fullmatch(r"_\d+_", name):
            name = f"{name}new"
        if name in wanted and match.group(3).strip() not in renames:
            sys.exit(f"register_names: FAIL, {name} is taken")
        return f"{match.group(1)}{match.group(2)} {name} ("

    result = INSTANCE.sub(rename, text)
    names = [m.group(3).strip() for m in INSTANCE.finditer(result)]
    if len(names) != len(set(names)):
        sys.exit("register_names: FAIL, the result holds a name twice")
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"register_names: {len(new)} registers, {len(renames)} given the reference's names, "
          f"{sum(1 for n in new.values() if not re.fullmatch(r'_[0-9]+_', n))} named after their signal")


if __name__ == "__main__":
    main()
