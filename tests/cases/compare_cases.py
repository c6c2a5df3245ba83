#!/usr/bin/env python3
"""Compare regenerated bench cases with the committed ones"""

import argparse
import os
import sys


def read_listed(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) < 5 or not fields[1].isdigit():
                sys.exit(f"cases: FAIL, {path} line {number} is not 'file line committed model reason'")
            name, row, committed, model, reason = fields
            listed[(name, int(row))] = (committed, model, reason)
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("generated")
    parser.add_argument("committed")
    parser.add_argument("listed", help="lines of locked cases that may differ from the model, with reasons")
    args = parser.parse_args()

    listed = read_listed(args.listed)
    names = sorted(os.listdir(args.generated))
    if not names:
        sys.exit("cases: FAIL, nothing was generated")
    failures = 0
    seen = set()
    for name in names:
        committed_path = os.path.join(args.committed, name)
        if not os.path.exists(committed_path):
            print(f"cases: FAIL, {name} is generated but not committed")
            failures += 1
            continue
        with open(os.path.join(args.generated, name)) as handle:
            generated = handle.read().splitlines()
        with open(committed_path) as handle:
            committed = handle.read().splitlines()
        if len(generated) != len(committed):
            print(f"cases: FAIL, {name} has {len(committed)} lines, the model gives {len(generated)}")
            failures += 1
            continue
        for row, (model_line, committed_line) in enumerate(zip(generated, committed), 1):
            if model_line == committed_line:
                continue
            entry = listed.get((name, row))
            if entry and entry[0] == committed_line and entry[1] == model_line:
                print(f"cases: MISS {name} line {row} is {committed_line}, the model gives {model_line}: {entry[2]}")
                seen.add((name, row))
                continue
            print(f"cases: FAIL, {name} line {row} is {committed_line}, the model gives {model_line}")
            failures += 1

    # A listed line that no longer differs must leave the list
    for key in sorted(set(listed) - seen):
        print(f"cases: FAIL, {key[0]} line {key[1]} is listed but matches the model")
        failures += 1

    if failures:
        sys.exit(f"cases: FAIL, {failures} differences")
    print(f"cases: {len(names)} files compared, all lines match the model but {len(seen)} listed")


if __name__ == "__main__":
    main()
