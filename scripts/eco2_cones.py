#!/usr/bin/env python3
"""Fan-in cones of the registers and outputs that an ECO's netlist changes."""

import argparse
import gzip
import hashlib
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_shift import NetlistError, read_netlist  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.next_state = None
        self.ff_variables = []
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|next_state|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        depth = 0
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell = LibertyCell(name)
                        cells[name] = cell
                    elif kind == "ff" and cell is not None:
                        cell.ff_variables = [part.strip() for part in name.split(",")]
                    stack.append((kind, name.strip(), depth))
                else:
                    found = attribute.match(line)
                    if found and cell is not None and stack:
                        key, value = found.groups()
                        kind, name, _ = stack[-1]
                        if key == "direction" and kind in ("pin", "bus"):
                            cell.direction[name] = value.strip()
                        elif key == "function" and kind == "pin":
                            cell.function[name] = value.strip()
                        elif key == "next_state" and kind == "ff":
                            cell.next_state = value.strip()
                        elif key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                depth += line.count("{") - line.count("}")
                while stack and stack[-1][2] >= depth:
                    if stack.pop()[0] == "cell":
                        cell = None
    return cells


# a Liberty function as a Python expression over a dict of bit vectors
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
    expression = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda match: "MASK" if match.group(1) == "1" else "0", expression)
    return compile(f"({expression}) & MASK", text, "eval")


class Netlist:
    def __init__(self, path, cells):
        modules = read_netlist(path)
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.module = next(iter(modules.values()))
        self.path = path
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.endpoints = {}
        for port, direction in self.module.direction.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                elif direction == "output":
                    self.endpoints[("port", bit)] = bit
        for name, (cell_name, pins) in self.module.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise NetlistError(f"{path}: no Liberty cell {cell_name} (instance {name})")
            sequential = cell.next_state is not None
            for pin, bits in pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    raise NetlistError(f"{path}: cell {cell_name} has no pin {pin}")
                for index, net in enumerate(bits):
                    if direction == "output":
                        if net in self.drivers:
                            raise NetlistError(f"{path}: net {net} has two drivers")
                        self.drivers[net] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
                        if sequential and pin not in ("CLK",):
                            self.endpoints[("reg", name, pin)] = net
                        elif cell.clock_gate and pin != "CLK":
                            self.endpoints[("gate", name, pin)] = net
                        elif not cell.function and not sequential and not cell.clock_gate:
                            self.endpoints[("pin", name, pin, str(index))] = net
            if sequential:
                self.registers[name] = cell_name
        for target, source in self.module.assigns.items():
            if target in self.drivers:
                raise NetlistError(f"{path}: assigned net {target} has a driver")
            self.drivers[target] = ("alias", source)

    def bits(self, port):
        bounds = self.module.ranges.get(port)
        if bounds is None:
            return [port]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    # boundary key of a net: what drives it from outside the combinational logic
    def boundary(self, net):
        if net in CONSTANTS:
            return ("const", net)
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return driver
        if driver[0] == "alias":
            return None
        _, name, pin, index = driver
        cell = self.cells[self.module.instances[name][0]]
        if cell.next_state is not None:
            return ("reg", name, pin)
        if cell.clock_gate or pin not in cell.function:
            return ("pin", name, pin, str(index))
        return None


def random_word(seed, key):
    digest = hashlib.shake_256(f"{seed}|{'|'.join(key)}".encode()).digest(WIDTH // 8)
    value = int.from_bytes(digest, "little")
    # a quarter of the patterns lean towards 0 and a quarter towards 1, so that wide compares and
    # enables are met
    low = int.from_bytes(hashlib.shake_256(f"{seed}|low|{'|'.join(key)}".encode()).digest(WIDTH // 8), "little")
    lean = (1 << (WIDTH // 4)) - 1
    value = (value & ~(lean << (WIDTH // 2))) | (value & low & (lean << (WIDTH // 2)))
    value = value | ((value | low) & (lean << (3 * WIDTH // 4)))
    return value & MASK


class Simulator:
    def __init__(self, netlist, seed, new_keys):
        self.netlist = netlist
        self.seed = seed
        self.new_keys = new_keys
        self.values = {}
        self.compiled = {}

    def register_output(self, name, pin):
        cell = self.netlist.cells[self.netlist.module.instances[name][0]]
        state = random_word(self.seed, ("reg", name))
        values = {}
        for variable in set(re.findall(r"[A-Za-z_]\w*", cell.next_state)):
            if variable == "D":
                values[variable] = state
            elif variable in ("SE", "SI"):
                values[variable] = 0
            else:
                values[variable] = MASK
        stored = eval(compile_function(cell.next_state), {"MASK": MASK}, {"values": values})
        function = cell.function.get(pin)
        if function is None:
            raise NetlistError(f"{name}: register pin {pin} has no function")
        names = re.findall(r"[A-Za-z_]\w*", function)
        if len(names) != 1 or names[0] not in cell.ff_variables:
            raise NetlistError(f"{name}: register pin {pin} has function {function}")
        inverted = function.strip().startswith("!") ^ (names[0] == cell.ff_variables[1])
        return ~stored & MASK if inverted else stored

    # value and new-key dependence of a net, without recursion
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.netlist.boundary(current)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = (CONSTANTS[current], False)
                elif key[0] == "undriven":
                    self.values[current] = (0, False)
                elif key[0] == "reg":
                    self.values[current] = (self.register_output(key[1], key[2]), key[1] in self.new_keys)
                else:
                    self.values[current] = (random_word(self.seed, key), key in self.new_keys)
                stack.pop()
                continue
            driver = self.netlist.drivers[current]
            if driver[0] == "alias":
                source = driver[1]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            _, name, pin, _ = driver
            cell_name, pins = self.netlist.module.instances[name]
            cell = self.netlist.cells[cell_name]
            inputs = [(input_pin, bits[0]) for input_pin, bits in pins.items()
                      if cell.direction.get(input_pin) == "input" and bits]
            missing = [bit for _, bit in inputs if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            code = self.compiled.get((cell_name, pin))
            if code is None:
                code = compile_function(cell.function[pin])
                self.compiled[(cell_name, pin)] = code
            values = {input_pin: self.values[bit][0] for input_pin, bit in inputs}
            value = eval(code, {"MASK": MASK}, {"values": values})
            depends = any(self.values[bit][1] for _, bit in inputs)
            self.values[current] = (value, depends)
            stack.pop()
        return self.values[net]


# The net before any buffers and aliases: synthesis buffers are not copied, since the layout has
# buffered the same signals already and repairs the new nets itself.
def source_net(netlist, net):
    while netlist.boundary(net) is None:
        driver = netlist.drivers[net]
        if driver[0] == "alias":
            net = driver[1]
            continue
        cell_name, pins = netlist.module.instances[driver[1]]
        if netlist.cells[cell_name].function.get(driver[2]) != "A":
            break
        net = pins["A"][0]
    return net


def cone_cells(netlist, nets):
    cells = []
    seen_cells = set()
    stack = list(nets)
    seen_nets = set()
    while stack:
        net = source_net(netlist, stack.pop())
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if netlist.boundary(net) is not None:
            continue
        name = netlist.drivers[net][1]
        if name in seen_cells:
            continue
        seen_cells.add(name)
        cells.append(name)
        cell_name, pins = netlist.module.instances[name]
        cell = netlist.cells[cell_name]
        for pin, bits in pins.items():
            if cell.direction.get(pin) == "input":
                stack.extend(bits)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO's RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--out", required=True, help="cone file for the layout edit")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    base = Netlist(arguments.base, cells)
    eco = Netlist(arguments.eco, cells)

    new_registers = set(eco.registers) - set(base.registers)
    lost_registers = set(base.registers) - set(eco.registers)
    if lost_registers:
        for name in sorted(lost_registers):
            print(f"eco_cones: register {name} of the base is not in the ECO's netlist")
        return 1
    new_keys = set(new_registers)
    base_sim = Simulator(base, arguments.seed, set())
    eco_sim = Simulator(eco, arguments.seed, new_keys)

    # an end changes when its cone reaches a new register or its value differs in some pattern
    changed = []
    for key, net in sorted(eco.endpoints.items()):
        value, depends = eco_sim.value(net)
        if key[0] == "reg" and key[1] in new_registers:
            changed.append((key, "new register"))
        elif key not in base.endpoints:
            changed.append((key, "new end"))
        elif depends:
            changed.append((key, "reads a new register"))
        elif base_sim.value(base.endpoints[key])[0] != value:
            changed.append((key, "differs in simulation"))
    for key in sorted(set(base.endpoints) - set(eco.endpoints)):
        print(f"eco_cones: end {' '.join(key)} of the base is not in the ECO's netlist")
        return 1
    if not changed:
        print("eco_cones: no end of the ECO's netlist differs from the base's")
        return 1

    # Each changed end gets a copy of its cone of its own, so that its gates can stand beside it and
    # read the base's buffered copies of their inputs there. Its anchor is the register that it feeds.
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    count = {"cells": 0, "nets": 0}
    reads = {name: set() for name in new_registers}
    lines = []

    def write_cone(anchor, net):
        nets = {}
        cone = cone_cells(eco, [net])

        def net_token(net):
            net = source_net(eco, net)
            key = eco.boundary(net)
            if key is None:
                if net not in nets:
                    nets[net] = f"n{count['nets']}"
                    count["nets"] += 1
                return f"net {nets[net]}"
            if key[0] == "undriven":
                raise NetlistError(f"{eco.path}: net {net} in a changed cone has no driver")
            if key[0] == "reg" and key[1] in new_registers:
                reads[key[1]].add(anchor)
                return f"new {plain(key[1])} {key[2]}"
            if key[0] == "reg":
                if anchor in reads:
                    reads[anchor].add(key[1])
                return f"reg {plain(key[1])} {key[2]}"
            return " ".join(plain(part) for part in key)

        for name in cone:
            cell_name, pins = eco.module.instances[name]
            cell = f"c{count['cells']}"
            count["cells"] += 1
            lines.append(f"cell {cell} {cell_name} {plain(anchor)}")
            for pin, bits in pins.items():
                if bits:
                    lines.append(f"pin {cell} {pin} {net_token(bits[0])}")
        return net_token(net)

    for name in sorted(new_registers):
        cell_name, pins = eco.module.instances[name]
        lines.append(f"register {plain(name)} {cell_name}")
        for pin, bits in pins.items():
            if not bits:
                continue
            if cells[cell_name].direction[pin] == "output":
                lines.append(f"output {plain(name)} {pin}")
            elif pin == "CLK":
                lines.append(f"clock {plain(name)} {pin} {' '.join(eco.boundary(bits[0]))}")
            else:
                lines.append(f"input {plain(name)} {pin} {write_cone(name, bits[0])}")
    for key, reason in changed:
        if key[0] == "reg" and key[1] in new_registers:
            continue
        if key[0] != "reg":
            raise NetlistError(f"changed end {' '.join(key)} is not a register's; the layout edit joins only those")
        lines.append(f"end {key[0]} {plain(key[1])} {key[2]} {write_cone(key[1], eco.endpoints[key])}")
    for name in sorted(new_registers):
        for anchor in sorted(reads[name] - {name}):
            lines.append(f"anchor {plain(name)} {plain(anchor)}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    for key, reason in changed:
        print(f"eco_cones: changed {' '.join(key)} ({reason})")
    print(f"eco_cones: {len(changed)} changed ends, {len(new_registers)} new registers, "
          f"{count['cells']} cells in their cones, {len(eco.endpoints)} ends compared over {WIDTH} patterns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"eco_cones: {error}")
        sys.exit(1)
