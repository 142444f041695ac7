#!/usr/bin/env python3
"""Static drop of the top's supply grid with each slice's current drawn where its cells draw it."""

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict

import numpy as np
import scipy.sparse as sparse
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import splu

# a via array longer than this stitches its two layers along its length (the followpin rails)
BAR_VIA_UM = 10.0
# a zero-ohm connection, as sign-off ties a block's pin shapes to its one node
TIE_SIEMENS = 1.0e4
SHIFT_X = 21
SHIFT_LAYER = 42


class CheckError(Exception):
    pass


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in load_config(name).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


# technology: layer order, minimum widths, and the kit's resistances

def read_tech(path):
    """Layer order, cut layers, minimum widths and the LEF's own vias."""
    tech = {"layers": [], "cuts": set(), "widths": {}, "vias": {}}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
                tech["layers"].append(layer)
            elif words[0] == "VIA" and not line.startswith(" "):
                via = words[1]
                tech["vias"][via] = defaultdict(int)
            elif words[0] == "END" and len(words) > 1 and words[1] in (layer, via):
                layer = via = None
            elif layer and words == ["TYPE", "CUT", ";"]:
                tech["cuts"].add(layer)
            elif layer and len(words) == 3 and words[0] == "WIDTH" and layer not in tech["widths"]:
                tech["widths"][layer] = float(words[1])
            elif via and words[0] == "LAYER":
                shape_layer = words[1]
            elif via and words[0] == "RECT":
                tech["vias"][via][shape_layer] += 1
    return tech


def via_of(name, shapes, tech, per_cut):
    """A via's layers and resistance, from the count of its cut shapes."""
    cut = [layer for layer in shapes if layer in tech["cuts"]]
    metals = sorted((layer for layer in shapes if layer not in tech["cuts"]), key=tech["layers"].index)
    if len(cut) != 1 or len(metals) != 2 or cut[0] not in per_cut:
        raise CheckError(f"via {name}: cannot read its layers or its cut's resistance")
    return {"bottom": metals[0], "top": metals[1], "ohms": per_cut[cut[0]] / shapes[cut[0]], "span": (0, 0)}


def read_resistances(path, widths):
    """Ohms per square of each metal and ohms per cut of each via, from the kit's RC settings."""
    per_um, per_cut = {}, {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            found = pattern.search(line)
            if found:
                kind, name, value = found.groups()
                # kilohms, the kit Liberty's unit
                (per_um if kind == "layer" else per_cut)[name] = float(value) * 1000.0
    if not per_um or not per_cut:
        raise CheckError(f"{path}: no layer or via resistance")
    sheet = {name: value * widths[name] for name, value in per_um.items()}
    return sheet, per_cut


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_block_pins(path, net):
    rects = []
    inside = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", net]:
                inside = True
            elif inside and words[:2] == ["END", net]:
                break
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
    if not rects:
        raise CheckError(f"{path}: no shape of pin {net}")
    return rects


# DEF: vias, supply wires and via placements, supply pins and placed components

def parse_via(words, tech, per_cut):
    name = words[1]
    if "VIARULE" not in words:
        shapes = defaultdict(int)
        for index, word in enumerate(words):
            if word == "RECT":
                shapes[words[index + 1]] += 1
        return name, via_of(name, shapes, tech, per_cut)

    def values(key, count):
        index = words.index(key)
        return words[index + 1:index + 1 + count]

    bottom, cut, top = values("LAYERS", 3)
    size = [int(value) for value in values("CUTSIZE", 2)]
    gap = [int(value) for value in values("CUTSPACING", 2)]
    rows, columns = (int(value) for value in values("ROWCOL", 2)) if "ROWCOL" in words else (1, 1)
    if cut not in per_cut:
        raise CheckError(f"via {name}: no resistance for {cut}")
    span = (columns * size[0] + (columns - 1) * gap[0], rows * size[1] + (rows - 1) * gap[1])
    return name, {"bottom": bottom, "top": top, "ohms": per_cut[cut] / (rows * columns), "span": span}


def read_def(path, nets, wanted, tech, per_cut):
    units = None
    vias = {name: via_of(name, shapes, tech, per_cut) for name, shapes in tech["vias"].items()
            if any(layer in per_cut for layer in shapes)}
    wires = {net: [] for net in nets}
    placed = {net: defaultdict(list) for net in nets}
    pins = {net: [] for net in nets}
    components = {}
    section = None
    pending = ""
    net = None
    port = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) == 2 and words[1] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                if head == "UNITS":
                    units = int(words[3])
                elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = head
                continue

            if section == "VIAS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    name, via = parse_via(pending.split(), tech, per_cut)
                    vias[name] = via
                    pending = ""

            elif section == "COMPONENTS":
                if head != "-":
                    continue
                name = words[1].replace("\\", "")
                if name not in wanted:
                    continue
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        index = words.index(status)
                        components[name] = (words[2], int(words[index + 2]), int(words[index + 3]),
                                            words[index + 5])
                        break
                else:
                    raise CheckError(f"{path}: component {name} is not placed")

            elif section == "PINS":
                if head == "-":
                    net = words[words.index("NET") + 1] if "NET" in words else None
                    port = []
                if net not in nets:
                    continue
                if "LAYER" in words:
                    index = words.index("LAYER")
                    port.append((words[index + 1], *(int(words[index + k]) for k in (3, 4, 7, 8))))
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        index = words.index(status)
                        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                        if orient != "N":
                            raise CheckError(f"{path}: pin of {net} turned {orient}")
                        pins[net] += [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in port]
                        port = []

            elif section == "SPECIALNETS":
                if head == "-":
                    net = words[1]
                    continue
                if net not in nets:
                    continue
                if head == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
                    words = words[2:]
                elif head == "NEW":
                    words = words[1:]
                elif head == "+" and words[1] == "USE":
                    continue
                else:
                    raise CheckError(f"{path}: cannot read supply line: {line.strip()}")
                read_special_wire(words, net, wires, placed, vias, path)
    if units is None or not vias:
        raise CheckError(f"{path}: no units or no vias")
    return units, vias, wires, placed, pins, components


def read_special_wire(words, net, wires, placed, vias, path):
    layer, width = words[0], int(words[1])
    points = []
    index = 2
    shape = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        elif word == "(":
            x = words[index + 1]
            y = words[index + 2]
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
            index = words.index(")", index) + 1
        elif word in vias:
            placed[net][word].append(points[-1])
            index += 1
        else:
            raise CheckError(f"{path}: cannot read supply wire: {' '.join(words)}")
    # fill patches at the via stacks carry no current of their own
    if shape == "DRCFILL":
        return
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        half = width // 2
        wires[net].append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))


def transform(x, y, width, height, orient):
    """Offset of a point of a placed master, from the master's origin, in the placed frame."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
    }
    if orient not in table:
        raise CheckError(f"orientation {orient} is not handled")
    return table[orient]


# loads

def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
    if not power:
        raise CheckError(f"{path}: no instance")
    return power


def block_loads(args, net, volts, dbu, tech, per_cut, sizes):
    """The slice's current in slice coordinates, gathered onto its M5 to M6 vias of the net."""
    macro_mw = load_config(args.block_config).get("power", {}).get("macro_mw", {})
    power = read_power(args.block_power)
    _, vias, _, placed, _, components = read_def(args.block_def, [net], set(power), tech, per_cut)

    sites = [np.array(points) for name, points in placed[net].items()
             if vias[name]["bottom"] == "M5" and vias[name]["top"] == "M6"]
    if not sites:
        raise CheckError(f"{args.block_def}: no M5 to M6 via on {net}")
    sites = np.unique(np.concatenate(sites), axis=0)
    rows = np.unique(sites[:, 1])

    xs, ys, amps = [], [], []
    total_mw = 0.0
    for name, (cell, watts) in power.items():
        watts += macro_mw.get(cell, 0.0) / 1000.0
        if watts <= 0.0:
            continue
        if name not in components:
            raise CheckError(f"{args.block_def}: no placement for {name}")
        if cell not in sizes:
            raise CheckError(f"no LEF size for {cell}")
        total_mw += 1000.0 * watts
        master, x, y, orient = components[name]
        if orient not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{name}: orientation {orient} is not handled")
        width, height = (round(size * dbu) for size in sizes[cell])
        if cell in macro_mw:
            # a memory draws over its whole area
            grid_x = np.arange(dbu // 2, width, dbu)
            grid_y = np.arange(dbu // 2, height, dbu)
            points = np.array([(x + gx, y + gy) for gx in grid_x for gy in grid_y])
        else:
            points = np.array([(x + width // 2, y + height // 2)])
        xs.append(points[:, 0])
        ys.append(points[:, 1])
        amps.append(np.full(len(points), watts / volts / len(points)))
    xs, ys, amps = np.concatenate(xs), np.concatenate(ys), np.concatenate(amps)

    # nearest M6 strap of the net, then the nearest via on it
    row_index = np.clip(np.searchsorted(rows, ys), 1, len(rows) - 1)
    row_index -= (ys - rows[row_index - 1]) < (rows[row_index] - ys)
    current = defaultdict(float)
    for row in np.unique(row_index):
        chosen = row_index == row
        columns = np.sort(sites[sites[:, 1] == rows[row], 0])
        spot = np.clip(np.searchsorted(columns, xs[chosen]), 1, len(columns) - 1)
        spot -= (xs[chosen] - columns[spot - 1]) < (columns[spot] - xs[chosen])
        for column, amp in zip(columns[spot], amps[chosen]):
            current[(int(column), int(rows[row]))] += amp
    return current, total_mw


# the network

class Network:
    def __init__(self, layers):
        self.layer_index = {name: index for index, name in enumerate(layers)}
        self.layers = layers
        self.wires = []
        self.vias = []
        self.loads = []
        self.ties = []
        self.load_groups = []

    def key(self, layer, x, y):
        return (self.layer_index[layer] << SHIFT_LAYER) | (int(x) << SHIFT_X) | int(y)

    def add_wire(self, layer, x1, y1, x2, y2, conductance):
        self.wires.append((layer, x1, y1, x2, y2, conductance))

    def solve(self, sources, dbu):
        keys = [self.key(bottom, x, y) for bottom, x, y, _, _ in self.vias]
        keys += [self.key(top, x, y) for _, x, y, top, _ in self.vias]
        for layer, x1, y1, x2, y2, _ in self.wires:
            if x2 - x1 >= y2 - y1:
                keys += [self.key(layer, x1, (y1 + y2) // 2), self.key(layer, x2, (y1 + y2) // 2)]
            else:
                keys += [self.key(layer, (x1 + x2) // 2, y1), self.key(layer, (x1 + x2) // 2, y2)]
        tie_start = len(keys)
        keys += [self.key(*end) for tie in self.ties for end in tie]
        keys += [self.key(layer, x, y) for layer, x, y, _ in self.loads]
        keys = np.array(keys, dtype=np.int64)
        nodes = np.unique(keys)
        layer_of = nodes >> SHIFT_LAYER
        x_of = (nodes >> SHIFT_X) & ((1 << (SHIFT_LAYER - SHIFT_X)) - 1)
        y_of = nodes & ((1 << SHIFT_X) - 1)

        via_count = len(self.vias)
        heads = np.searchsorted(nodes, keys[:via_count])
        tails = np.searchsorted(nodes, keys[via_count:2 * via_count])
        conductances = 1.0 / np.array([ohms for _, _, _, _, ohms in self.vias])

        wire_heads, wire_tails, wire_conductances = [heads], [tails], [conductances]
        by_layer = defaultdict(list)
        for wire in self.wires:
            by_layer[wire[0]].append(wire)
        loose = 0
        for layer, wires in by_layer.items():
            on_layer = np.nonzero(layer_of == self.layer_index[layer])[0]
            along_x = on_layer[np.lexsort((x_of[on_layer], y_of[on_layer]))]
            along_y = on_layer[np.lexsort((y_of[on_layer], x_of[on_layer]))]
            across_x, across_y = y_of[along_x], x_of[along_y]
            for _, x1, y1, x2, y2, conductance in wires:
                if x2 - x1 >= y2 - y1:
                    order, across, length = along_x, across_x, x_of
                    low, high, start, end = y1, y2, x1, x2
                else:
                    order, across, length = along_y, across_y, y_of
                    low, high, start, end = x1, x2, y1, y2
                first, last = np.searchsorted(across, low, "left"), np.searchsorted(across, high, "right")
                members = order[first:last]
                members = members[(length[members] >= start) & (length[members] <= end)]
                members = members[np.argsort(length[members], kind="stable")]
                if len(members) < 2:
                    loose += 1
                    continue
                steps = np.maximum(np.diff(length[members]), 1) / dbu
                wire_heads.append(members[:-1])
                wire_tails.append(members[1:])
                wire_conductances.append(conductance / steps)
        if self.ties:
            ends = np.searchsorted(nodes, keys[tie_start:tie_start + 2 * len(self.ties)])
            wire_heads.append(ends[0::2])
            wire_tails.append(ends[1::2])
            wire_conductances.append(np.full(len(self.ties), TIE_SIEMENS))
        heads = np.concatenate(wire_heads)
        tails = np.concatenate(wire_tails)
        conductances = np.concatenate(wire_conductances)

        count = len(nodes)
        matrix = sparse.coo_matrix((np.concatenate([conductances, conductances]),
                                    (np.concatenate([heads, tails]), np.concatenate([tails, heads]))),
                                   shape=(count, count)).tocsr()
        degree = np.asarray(matrix.sum(axis=1)).ravel()
        matrix = sparse.diags(degree) - matrix

        fixed = np.zeros(count, dtype=bool)
        for layer, x1, y1, x2, y2 in sources:
            fixed |= ((layer_of == self.layer_index[layer]) & (x_of >= x1) & (x_of <= x2)
                      & (y_of >= y1) & (y_of <= y2))
        if not fixed.any():
            raise CheckError("no node of the grid lies on a source")

        load_nodes = np.searchsorted(nodes, keys[len(keys) - len(self.loads):])
        demand = np.zeros(count)
        np.add.at(demand, load_nodes, [amps for _, _, _, amps in self.loads])

        _, component = connected_components(matrix, directed=False)
        fed = np.isin(component, np.unique(component[fixed]))
        if (demand[~fed] > 0).any():
            stranded = np.nonzero(~fed & (demand > 0))[0][0]
            raise CheckError(f"{int((demand[~fed] > 0).sum())} loads are not connected to a source, the first "
                             f"on {self.layers[layer_of[stranded]]} at {x_of[stranded] / dbu:.3f} "
                             f"{y_of[stranded] / dbu:.3f} um")
        free = np.nonzero(fed & ~fixed)[0]
        reduced = matrix[free][:, free].tocsc()
        drop = np.zeros(count)
        # the matrix is symmetric and positive definite, so the factor keeps its diagonal pivots
        factor = splu(reduced, permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0, options={"SymmetricMode": True})
        drop[free] = factor.solve(demand[free])
        residual = np.abs(reduced @ drop[free] - demand[free]).max()
        if not np.isfinite(drop).all() or residual > 1e-9 * max(demand.sum(), 1e-12):
            raise CheckError(f"the solve left a residual of {residual:.3g} A")
        fed_current = (matrix @ drop)[fixed].sum()
        self.summary = {"nodes": int(len(free)), "resistors": int(len(conductances)), "loose wires": loose,
                        "current_a": float(demand.sum()), "source_a": float(-fed_current)}
        return drop[load_nodes]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--grid-def", help="a layout of the same floorplan whose supply grid replaces the top's")
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's power")
    parser.add_argument("--block", default="cache_slice")
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block-config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--block-power", required=True, help="instances.tsv of the slice's power")
    parser.add_argument("--block-ir", required=True, help="the slice's own IR folder")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--rc", required=True, help="the kit's layer and via resistances")
    parser.add_argument("--net", action="append", required=True, help="NAME:power or NAME:ground")
    parser.add_argument("--current", choices=("spread", "centre"), default="spread",
                        help="the slice's current where its cells draw it, or at the middle of each M6 strap")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        config = load_config(args.config)
        limit = config["limits"]["ir_drop_pct"]
        block_limit = load_config(args.block_config)["limits"]["ir_drop_pct"]
        if config.get("power", {}).get("sources"):
            raise CheckError(f"{args.config}: feed points are given, and only pins are modelled here")

        tech = read_tech(args.tech_lef)
        layers = tech["layers"]
        sheet, per_cut = read_resistances(args.rc, tech["widths"])
        highest = max((layer for layer in sheet), key=layers.index)
        for layer in layers[layers.index(highest) + 1:]:
            if layer.startswith("M"):
                # the kit gives no resistance above M7, and sign-off's table carries M7's upwards
                sheet[layer] = sheet[highest]
        lines.append("resistances: " + " ".join(f"{name} {value:.3f}" for name, value in sheet.items())
                     + " ohm/sq; " + " ".join(f"{name} {value:.1f}" for name, value in per_cut.items())
                     + " ohm/cut")

        nets = []
        for entry in args.net:
            name, kind = entry.split(":")
            if kind not in ("power", "ground"):
                raise CheckError(f"{entry}: kind must be power or ground")
            nets.append(name)
        power_net = next(entry.split(":")[0] for entry in args.net if entry.endswith(":power"))
        with open(f"{args.block_ir}/{power_net}.log") as handle:
            found = re.search(r"^Supply voltage\s*:\s*(\S+) V", handle.read(), re.M)
        if not found:
            raise CheckError(f"{args.block_ir}/{power_net}.log: no supply voltage")
        volts = float(found.group(1))

        top_power = read_power(args.top_power)
        sizes = read_macro_sizes(args.cell_lef + [args.block_lef])
        wanted = {name for name, (cell, watts) in top_power.items() if watts > 0.0 or cell == args.block}
        units, vias, wires, placed, pins, components = read_def(args.top_def, nets, wanted, tech, per_cut)
        if args.grid_def:
            grid_units, vias, wires, placed, pins, _ = read_def(args.grid_def, nets, set(), tech, per_cut)
            if grid_units != units:
                raise CheckError(f"{args.grid_def}: units differ from the placed layout's")
        blocks = sorted(name for name, placement in components.items() if placement[0] == args.block)
        if not blocks:
            raise CheckError(f"{args.top_def}: no instance of {args.block}")
        block_width, block_height = (round(size * units) for size in sizes[args.block])

        for net in nets:
            network = Network(layers)
            if not pins[net]:
                raise CheckError(f"{args.top_def}: no pin of {net}")
            top_layer = max((pin[0] for pin in pins[net]), key=layers.index)
            sources = [pin for pin in pins[net] if pin[0] == top_layer]

            # a bar via joins two rails into one conductor, and the cells load the upper one
            bars = []
            for name, points in placed[net].items():
                via = vias[name]
                if max(via["span"]) > BAR_VIA_UM * units:
                    half_x, half_y = via["span"][0] // 2, via["span"][1] // 2
                    bars += [(via["bottom"], via["top"], x - half_x, y - half_y, x + half_x, y + half_y)
                             for x, y in points]
                else:
                    network.vias += [(via["bottom"], x, y, via["top"], via["ohms"]) for x, y in points]
            conductance = {}
            for index, (layer, x1, y1, x2, y2) in enumerate(wires[net]):
                conductance[index] = min(x2 - x1, y2 - y1) / units / sheet[layer]
            merged = set()
            for bottom, top, bx1, by1, bx2, by2 in bars:
                lower = [index for index, (layer, x1, y1, x2, y2) in enumerate(wires[net])
                         if layer == bottom and x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1]
                upper = [index for index, (layer, x1, y1, x2, y2) in enumerate(wires[net])
                         if layer == top and x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1]
                if len(lower) != 1 or len(upper) != 1:
                    raise CheckError(f"bar via at {bx1} {by1}: {len(lower)} wires below, {len(upper)} above")
                conductance[upper[0]] += conductance[lower[0]]
                merged.add(lower[0])
            for index, wire in enumerate(wires[net]):
                if index not in merged:
                    network.add_wire(*wire, conductance[index])
            rail_layer = bars[0][1] if bars else None

            # the slices' M6 pins
            pin_rects = read_block_pins(args.block_lef, net)
            for name in blocks:
                master, x, y, orient = components[name]
                for layer, x1, y1, x2, y2 in pin_rects:
                    corners = [transform(round(px * units), round(py * units), block_width, block_height, orient)
                               for px, py in ((x1, y1), (x2, y2))]
                    (cx1, cy1), (cx2, cy2) = corners
                    network.add_wire(layer, x + min(cx1, cx2), y + min(cy1, cy2), x + max(cx1, cx2),
                                     y + max(cy1, cy2), min(abs(cx2 - cx1), abs(cy2 - cy1)) / units / sheet[layer])

            # the top's own cells, on the rails of the net that their outline touches
            rails = np.unique([(y1 + y2) // 2 for layer, x1, y1, x2, y2 in wires[net]
                               if bars and layer == bars[0][0]])
            top_mw = 0.0
            for name, (cell, watts) in top_power.items():
                if watts <= 0.0 or cell == args.block:
                    continue
                if name not in components:
                    raise CheckError(f"{args.top_def}: no placement for {name}")
                master, x, y, orient = components[name]
                width, height = (round(size * units) for size in sizes[master])
                touched = rails[(rails >= y - 1) & (rails <= y + height + 1)]
                if len(touched) == 0 or rail_layer is None:
                    raise CheckError(f"{name}: no rail of {net} along its outline")
                for rail in touched:
                    network.loads.append((rail_layer, x + width // 2, rail, watts / volts / len(touched)))
                    network.load_groups.append(("top cells", name))
                top_mw += 1000.0 * watts

            # the slices' current, spread as drawn or, as sign-off places it, at the middle of every
            # M6 strap, the middles tied together
            local, block_mw = block_loads(args, net, volts, units, tech, per_cut, sizes)
            if args.current == "centre":
                rows = sorted({round((y1 + y2) / 2 * units) for _, _, y1, _, y2 in pin_rects})
                local = {(block_width // 2, rows[0]): block_mw / 1000.0 / volts}
            for name in blocks:
                master, x, y, orient = components[name]
                for (lx, ly), amps in local.items():
                    px, py = transform(lx, ly, block_width, block_height, orient)
                    network.loads.append(("M6", x + px, y + py, amps))
                    network.load_groups.append((name, None))
                if args.current == "centre":
                    middles = [transform(block_width // 2, row, block_width, block_height, orient) for row in rows]
                    network.ties += [(("M6", x + middles[0][0], y + middles[0][1]), ("M6", x + px, y + py))
                                     for px, py in middles[1:]]

            drop = network.solve(sources, units)
            summary = network.summary
            lines.append(f"{net}: {summary['nodes']} nodes, {summary['resistors']} resistors, "
                         f"{summary['loose wires']} wires touching no other shape, "
                         f"{len(sources)} source shapes on {top_layer}; loads {top_mw:.1f} mW in the top's cells "
                         f"and {block_mw:.1f} mW in each of {len(blocks)} slices ({args.current}), "
                         f"{summary['current_a']:.4f} A drawn, {summary['source_a']:.4f} A fed")

            worst = {}
            for index, (group, name) in enumerate(network.load_groups):
                if group not in worst or drop[index] > drop[worst[group]]:
                    worst[group] = index
            for group in blocks:
                index = worst[group]
                layer, x, y, _ = network.loads[index]
                lines.append(f"{net} {group} pins {1000 * drop[index]:.2f} mV {100 * drop[index] / volts:.2f}% "
                             f"at {x / units:.3f} {y / units:.3f}")
            slice_worst = max((worst[group] for group in blocks), key=lambda index: drop[index])
            cell_worst = worst["top cells"]
            with open(f"{args.block_ir}/{net}.log") as handle:
                found = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", handle.read(), re.M)
            if not found:
                raise CheckError(f"{args.block_ir}/{net}.log: no worst drop")
            own = float(found.group(1))

            for label, index in (("slice pins", slice_worst), ("top cells", cell_worst)):
                layer, x, y, _ = network.loads[index]
                group, name = network.load_groups[index]
                percent = 100.0 * drop[index] / volts
                verdict = "PASS" if percent <= limit else "FAIL"
                failed |= verdict == "FAIL"
                lines.append(f"ir_slices: {net} {label} {1000 * drop[index]:.1f} mV {percent:.2f}% "
                             f"(limit {limit}%) worst {name or group} at {x / units:.3f} {y / units:.3f} {verdict}")
            total = 100.0 * (drop[slice_worst] + own) / volts
            lines.append(f"ir_slices: {net} slice's own run {1000 * own:.1f} mV {100 * own / volts:.2f}% "
                         f"(limit {block_limit}%); the two levels' worst drops add to {total:.2f}%")
    except (OSError, CheckError, KeyError, ValueError, StopIteration) as error:
        lines.append(f"ir_slices: cannot run: {error}")
        print("\n".join(lines))
        return 2
    finally:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
