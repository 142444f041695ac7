#!/usr/bin/env python3
"""Static drop at the top's own cells, from sign-off's voltage file of each supply net.

Sign-off's analysis draws each slice's whole current at a line of nodes down the slice's middle,
so the slices' figure is not the drop that their cells see (signoff/pending, ir row). The cells of
the top are read here alone, against the top's share of the drop.
"""

import argparse
import csv
import re
import sys
import tomllib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)")


class CheckError(Exception):
    pass


def blocks_of(path, master):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = COMPONENT.match(line)
            if match and match.group(2) == master:
                names.add(match.group(1).replace("\\", ""))
    if not names:
        raise CheckError(f"{path}: no instance of {master}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off's output folder")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", default="cache_slice")
    parser.add_argument("--limits", required=True, help="the level's locked limits, for ir_drop_pct")
    parser.add_argument("--net", action="append", required=True, help="NAME:power or NAME:ground")
    args = parser.parse_args()

    failed = False
    try:
        with open(args.limits, "rb") as handle:
            limit = tomllib.load(handle)["limits"]["ir_drop_pct"]
        blocks = blocks_of(args.top_def, args.block)
        volts = None
        for entry in args.net:
            net, kind = entry.split(":")
            if kind not in ("power", "ground"):
                raise CheckError(f"{entry}: kind must be power or ground")
            path = f"{args.run}/ir/{net}.voltage.csv"
            if kind == "power":
                with open(f"{args.run}/ir/{net}.log") as handle:
                    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", handle.read(), re.M)
                if not found:
                    raise CheckError(f"{args.run}/ir/{net}.log: no supply voltage")
                volts = float(found.group(1))
            if volts is None:
                raise CheckError("name a power net ahead of the ground nets")
            worst = {"cells": (0.0, None), "blocks": (0.0, None)}
            rows = 0
            with open(path, newline="") as handle:
                reader = csv.DictReader(handle)
                for row in reader:
                    voltage = float(row["Voltage"])
                    drop = volts - voltage if kind == "power" else voltage
                    group = "blocks" if row["Instance"] in blocks else "cells"
                    if drop > worst[group][0]:
                        worst[group] = (drop, row)
                    rows += 1
            if worst["blocks"][1] is None or worst["cells"][1] is None:
                raise CheckError(f"{path}: no row of the slices or of the top's cells ({rows} rows)")
            drop, row = worst["cells"]
            percent = 100.0 * drop / volts
            verdict = "PASS" if percent <= limit else "FAIL"
            failed |= verdict == "FAIL"
            where = f"{row['Instance']} at {row['X location']} {row['Y location']}" if row else "none"
            print(f"ir_cells: {net} top cells {1000 * drop:.1f} mV {percent:.2f}% (limit {limit}%) "
                  f"worst {where} {verdict}")
            drop, row = worst["blocks"]
            if row:
                print(f"ir_cells: {net} slice nodes {1000 * drop:.1f} mV {100.0 * drop / volts:.2f}% "
                      f"worst {row['Instance']} (not judged)")
    except (OSError, CheckError, KeyError, ValueError) as error:
        print(f"ir_cells: cannot run: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
