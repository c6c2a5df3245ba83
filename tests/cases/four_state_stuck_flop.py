#!/usr/bin/env python3
"""Control flop that is never reset."""

import re
import sys

# The flop behind s_axi_bvalid is fed from its own Q, so it keeps the unknown
# state it starts with and the four-state simulation must fail on it.
FLOP = "u_axi_regs.bvalid$"


def main():
    netlist_file, output_file = sys.argv[1:3]
    with open(netlist_file) as handle:
        text = handle.read()

    # Find the flop by its register name
    pattern = re.compile(r"^\s*sg13g2_\w*df\w*\s+\\?" + re.escape(FLOP) + r"\S*\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"four_state_stuck_flop: no flop {FLOP}")
    pins = match.group(1)

    # Connect D to the Q net
    q_net = re.search(r"\.Q\(([^()]*)\)", pins).group(1)
    stuck = re.sub(r"\.D\([^()]*\)", lambda _: f".D({q_net})", pins, count=1)
    text = text[: match.start(1)] + stuck + text[match.end(1):]

    with open(output_file, "w") as handle:
        handle.write(text)
    print(f"four_state_stuck_flop: {FLOP} now holds {q_net.strip()}")


if __name__ == "__main__":
    main()
