#!/usr/bin/env python3
"""Scan chain with one flop bypassed."""

import re
import sys

# The flop after position 10 of chain 3 takes its scan input from the source
# of position 10, so chain 3 comes out one cycle early and the scan shift
# simulation must fail on it.
CHAIN = 3
POSITION = 10


def instance_pattern(name):
    plain = name.replace("\\", "")
    return re.compile(r"^(\s*\w+\s+\\?" + re.escape(plain) + r"\s*\()(.*?)(\);)", re.M | re.S)


def main():
    netlist_file, chain_file, output_file = sys.argv[1:4]

    # Find the bypassed flop and the flop that follows it
    with open(chain_file) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    order = [row[2] for row in rows if int(row[0]) == CHAIN]
    if len(order) <= POSITION + 1:
        sys.exit(f"scan_chain_bypass: chain {CHAIN} has only {len(order)} flops")
    bypassed, follower = order[POSITION], order[POSITION + 1]

    with open(netlist_file) as handle:
        text = handle.read()

    # Read the scan input net of the bypassed flop
    match = instance_pattern(bypassed).search(text)
    if match is None:
        sys.exit(f"scan_chain_bypass: no instance {bypassed}")
    source = re.search(r"\.SCD\(([^()]*)\)", match.group(2)).group(1)

    # Feed the follower from that net
    match = instance_pattern(follower).search(text)
    if match is None:
        sys.exit(f"scan_chain_bypass: no instance {follower}")
    pins = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({source})", match.group(2), count=1)
    text = text[: match.start(2)] + pins + text[match.end(2):]

    with open(output_file, "w") as handle:
        handle.write(text)
    print(f"scan_chain_bypass: {follower.replace(chr(92), '')} now shifts from {source.strip()}, "
          f"bypassing {bypassed.replace(chr(92), '')}")


if __name__ == "__main__":
    main()
