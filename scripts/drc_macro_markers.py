#!/usr/bin/env python3
"""Markers of the top's DRC that lie on the supply and signal pins of the kit's memories inside the slices.

The kit's memories have no layout, so the slice's deck draws them as their LEF pins and leaves out
markers among those pins. At the top the slice is read from its GDS and the memories inside it are
drawn as nothing. This check passes when every marker of the named rules lies on a memory pin of
its rule's layer in some slice, where the slice's own run takes the pin as drawn.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
MARKER = re.compile(r"^(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
PLAY = 0.001
BIN = 5.0


class CheckError(Exception):
    pass


def read_lef(path):
    """Size and pin rectangles by layer of each macro in a LEF file."""
    macros, name, size, pins, layer, in_pin = {}, None, None, {}, None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, pins, in_pin = words[1], None, {}, False
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "LAYER" and in_pin:
                layer = words[1]
            elif words[0] == "RECT" and in_pin:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None or not pins:
                    raise CheckError(f"{path}: macro {name} has no size or no pins")
                macros[name] = (size, pins)
                name = None
    if not macros:
        raise CheckError(f"{path}: no macro read")
    return macros


def placed(rect, size, origin, orient):
    """A macro's rectangle in the placing design, as DEF places it (origin at the lower left of the turned outline)."""
    width, height = size
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "E": lambda x, y: (y, width - x),
        "W": lambda x, y: (height - y, x),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (height - y, width - x),
    }
    if orient not in turns:
        raise CheckError(f"unknown orientation {orient}")
    corners = [turns[orient](x1, y1), turns[orient](x2, y2)]
    xs = sorted(corner[0] for corner in corners)
    ys = sorted(corner[1] for corner in corners)
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


def read_components(path, masters):
    """Placed instances of the given masters in a DEF file: (name, master, origin in um, orientation)."""
    units, found = None, []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
                continue
            match = COMPONENT.match(line)
            if match and match.group(2) in masters:
                found.append((match.group(1), match.group(2),
                              (int(match.group(3)) / units, int(match.group(4)) / units), match.group(5)))
    if units is None:
        raise CheckError(f"{path}: no UNITS line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="the top's drc/violations.txt")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", default="cache_slice")
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-lef", required=True, help="the block's abstract, for its size")
    parser.add_argument("--memory-lef", action="append", required=True)
    parser.add_argument("--rule", action="append", required=True)
    args = parser.parse_args()

    try:
        memories = {}
        for path in args.memory_lef:
            memories.update(read_lef(path))
        block_size = read_lef(args.block_lef)[args.block][0]
        blocks = read_components(args.top_def, {args.block})
        if not blocks:
            raise CheckError(f"{args.top_def}: no instance of {args.block}")

        # memory pins in top coordinates, by layer
        pins = {}
        for _, master, origin, orient in read_components(args.block_def, set(memories)):
            size, shapes = memories[master]
            for layer, rects in shapes.items():
                for rect in rects:
                    inside = placed(rect, size, origin, orient)
                    for _, _, block_origin, block_orient in blocks:
                        pins.setdefault(layer, []).append(placed(inside, block_size, block_origin, block_orient))
        if not pins:
            raise CheckError(f"{args.block_def}: no memory placed")
        index = {}
        for layer, boxes in pins.items():
            for box in boxes:
                for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
                    for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                        index.setdefault((layer, column, row), []).append(box)

        counts = {rule: [0, 0] for rule in args.rule}
        outside = []
        with open(args.violations) as handle:
            for number, line in enumerate(handle, 1):
                match = MARKER.match(line.rstrip("\n"))
                if not match:
                    raise CheckError(f"{args.violations}:{number}: unreadable line")
                rule = match.group(1)
                if rule not in counts:
                    continue
                x1, y1, x2, y2 = (float(match.group(index)) for index in range(2, 6))
                layer = rule.split(".")[0]
                near = index.get((layer, int(x1 // BIN), int(y1 // BIN)), ())
                on_pin = any(box[0] - PLAY <= x1 and x2 <= box[2] + PLAY and box[1] - PLAY <= y1 and y2 <= box[3] + PLAY
                             for box in near)
                counts[rule][0 if on_pin else 1] += 1
                if not on_pin and len(outside) < 20:
                    outside.append(line.strip())
    except (OSError, CheckError, KeyError) as error:
        print(f"drc_macro_markers: cannot run: {error}")
        return 2

    failed = False
    for rule, (on_pins, off_pins) in counts.items():
        verdict = "PASS" if off_pins == 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"drc_macro_markers: {rule:10s} {on_pins:7d} on memory pins {off_pins:7d} elsewhere {verdict}")
    for line in outside:
        print(f"drc_macro_markers: elsewhere: {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
