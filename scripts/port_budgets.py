#!/usr/bin/env python3
"""Worst slack of each port group in a sign-off run's timing tables.

Each table holds one slack row an end (its worst path, with that path's start). A group's input
figure is the worst row whose start is one of its input ports, and its output figure the worst row
that ends at one of its output ports.
"""
import argparse
import re
import sys
from pathlib import Path

GROUPS = [(f"core{n}", rf"core{n}_") for n in range(8)] + [
    ("stash0", r"stash0_"),
    ("stash1", r"stash1_"),
    ("fabric_out", r"fabric_out_"),
    ("fabric_in", r"fabric_in_"),
    ("ring", r"ring_(in|out)_"),
]
COLUMNS = [("in setup", "max", "setup", "start"), ("in hold", "min", "hold", "start"),
           ("out setup", "max", "output setup", "end"), ("out hold", "min", "output hold", "end")]


def group_of(name):
    if "/" in name:
        return None
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return None


def read_table(path):
    worst = {}
    rows = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: slack row with {len(fields)} fields: {line.strip()}")
            _, side, check, _, slack, end, start = fields
            rows += 1
            for column, want_side, want_check, where in COLUMNS:
                if side != want_side or check != want_check:
                    continue
                group = group_of(start if where == "start" else end)
                if group is None:
                    continue
                key = (group, column)
                value = float(slack) * 1000.0
                if key not in worst or value < worst[key]:
                    worst[key] = value
    if not rows:
        sys.exit(f"{path}: no slack rows")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of the level")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()
    for corner in args.corner:
        path = Path(args.run) / "timing" / args.mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"no timing table {path}")
        worst = read_table(path)
        print(f"port budgets, {args.mode} mode, {corner} corner, from {path} (ps)")
        print(f"{'group':<12}" + "".join(f"{column:>12}" for column, *_ in COLUMNS))
        for group, _ in GROUPS:
            cells = [worst.get((group, column)) for column, *_ in COLUMNS]
            if all(cell is None for cell in cells):
                sys.exit(f"{path}: no path of port group {group}")
            print(f"{group:<12}" + "".join(f"{'-':>12}" if cell is None else f"{cell:>12.1f}" for cell in cells))
        print()


if __name__ == "__main__":
    main()
