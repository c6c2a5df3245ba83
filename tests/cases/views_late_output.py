#!/usr/bin/env python3
"""Timing model with vis_valid 3 ns late."""

import re
import sys

# Every clock-to-output value of vis_valid grows by 3 ns, which is more than
# the setup slack of the stream's outputs, so the integration check must
# find negative slack.
PIN = "vis_valid"
LATE_NS = 3.0


def shifted(line):
    values = re.search(r'values\("([^"]*)"\)', line)
    numbers = [f"{float(text) + LATE_NS:.5f}" for text in values.group(1).split(",")]
    return line[:values.start(1)] + ",".join(numbers) + line[values.end(1):]


def main():
    model_file, output_file = sys.argv[1:3]
    lines = open(model_file).read().split("\n")
    inside = False
    table = ""
    changed = 0
    for index, line in enumerate(lines):
        if re.match(r'\s*pin\("' + re.escape(PIN) + r'"\)', line):
            inside = True
        elif inside and re.match(r"\s*pin\(", line):
            inside = False
        if not inside:
            continue
        group = re.match(r"\s*(\w+)\(.*\{\s*$", line)
        if group:
            table = group.group(1)
        if table in ("cell_rise", "cell_fall") and "values(" in line:
            lines[index] = shifted(line)
            changed += 1
    if changed == 0:
        sys.exit(f"views_late_output: no clock-to-output table of {PIN} in {model_file}")
    open(output_file, "w").write("\n".join(lines))
    print(f"views_late_output: {changed} tables of {PIN} made {LATE_NS} ns late")


if __name__ == "__main__":
    main()
