#!/usr/bin/env python3
"""Status flop reset from its own domain."""

import re
import sys

# STATUS.STOPPED is read by aclk. Its flop takes the core's synchronized reset
# on RESET_B, so a core reset clears it asynchronously and the reset-domain
# check must fail on it.
FLOP = "u_pass_scheduler.sts_stopped"
RESET_NET = "core_rst_n"


def main():
    netlist_file, output_file = sys.argv[1:3]
    with open(netlist_file) as handle:
        text = handle.read()

    # Find the flop by its register name
    pattern = re.compile(r"^\s*sg13g2_\w*df\w*\s+\\?" + re.escape(FLOP) + r"\$\S*\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"reset_domain_connect: no flop {FLOP}")
    if not re.search(r"^\s*wire\s+" + RESET_NET + r"\s*;", text, re.M):
        sys.exit(f"reset_domain_connect: no net {RESET_NET}")
    pins = match.group(1)

    # Connect RESET_B to the synchronized core reset
    connected, count = re.subn(r"\.RESET_B\([^()]*\)", f".RESET_B({RESET_NET})", pins)
    if count != 1:
        sys.exit(f"reset_domain_connect: {FLOP} has no RESET_B pin")
    text = text[: match.start(1)] + connected + text[match.end(1):]

    with open(output_file, "w") as handle:
        handle.write(text)
    print(f"reset_domain_connect: {FLOP} now resets from {RESET_NET}")


if __name__ == "__main__":
    main()
