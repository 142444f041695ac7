#!/usr/bin/env python3
import argparse
import re
import sys

# Fill and decap cells are removed and placed anew around every edit, so they are not counted.
FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_count: {path} has no COMPONENTS section")
    cells = {}
    for statement in text[start:end].split(";")[:-1]:
        statement = statement.strip()
        if not statement.startswith("-"):
            statement = statement[statement.find("-"):] if "-" in statement else ""
        match = COMPONENT.match(statement + ";")
        if not match:
            continue
        name, master, rest = match.groups()
        if FILL.match(master):
            continue
        place = PLACE.search(rest)
        location = (place.group(2), place.group(3), place.group(4)) if place else None
        cells[name] = (master, location)
    declared = re.search(r"\nCOMPONENTS\s+(\d+)\s*;", text)
    if not cells or not declared:
        sys.exit(f"eco_count: no components read from {path}")
    return cells


def special_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_count: {path} has no SPECIALNETS section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the edited layout")
    parser.add_argument("--limit", type=int, required=True, help="most cells added, moved or resized")
    args = parser.parse_args()

    base = components(args.base)
    eco = components(args.eco)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1] != eco[name][1])

    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        shown = ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")
        print(f"{label:8} {len(names):6}  {shown}")
    changed = len(added) + len(moved) + len(set(resized) - set(moved))
    verdict = "PASS" if changed <= args.limit else "FAIL"
    print(f"added or moved (resized counted too) {changed} of at most {args.limit} {verdict}")

    # the supply grid is the special nets, wires and vias alike
    grid = "PASS" if special_nets(args.base) == special_nets(args.eco) else "FAIL"
    print(f"supply grid the same as the base's {grid}")
    return 0 if verdict == grid == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
