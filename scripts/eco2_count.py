#!/usr/bin/env python3
"""Instances that an ECO adds, moves, resizes or removes, from the DEF of its start and its own."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
FILL = re.compile(r"^(FILLER|DECAP)")


class DefError(Exception):
    pass


def components(path):
    found = {}
    expected = None
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if match is None:
                raise DefError(f"{path}: unread component: {statement[:120]}")
            name, master, status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            found[name] = (master, status, x, y, orient)
            statement = ""
    if expected is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if len(found) != expected:
        raise DefError(f"{path}: {len(found)} components read, {expected} declared")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO starts from")
    parser.add_argument("--final", required=True, help="DEF of the ECO's finished layout")
    parser.add_argument("--limit", type=int, required=True, help="most instances added, moved or resized")
    parser.add_argument("--list", help="file that gets every changed instance")
    arguments = parser.parse_args()

    try:
        start = components(arguments.start)
        final = components(arguments.final)
    except (DefError, OSError) as error:
        print(f"eco_count: {error}")
        return 1

    changes = {"added": [], "removed": [], "moved": [], "resized": []}
    for name, (master, status, x, y, orient) in final.items():
        if name not in start:
            changes["added"].append((name, master))
            continue
        old_master, old_status, old_x, old_y, old_orient = start[name]
        if master != old_master:
            changes["resized"].append((name, master))
        if (x, y, orient) != (old_x, old_y, old_orient):
            changes["moved"].append((name, master))
    for name, (master, *_rest) in start.items():
        if name not in final:
            changes["removed"].append((name, master))

    def split(entries):
        fill = sum(1 for _, master in entries if FILL.match(master))
        return len(entries) - fill, fill

    print(f"eco_count: {len(start)} instances at the start, {len(final)} in the ECO")
    for kind in ("added", "moved", "resized", "removed"):
        logic, fill = split(changes[kind])
        print(f"eco_count: {kind:8s} {logic + fill:6d}  ({logic} cells, {fill} fill)")
    counted = len(changes["added"]) + len(changes["moved"]) + len(changes["resized"])
    if arguments.list:
        with open(arguments.list, "w") as out:
            for kind, entries in changes.items():
                for name, master in sorted(entries):
                    out.write(f"{kind} {name} {master}\n")
    verdict = "PASS" if counted <= arguments.limit else "FAIL"
    print(f"eco_count: added, moved and resized {counted}, limit {arguments.limit} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
