#!/usr/bin/env python3
import argparse
import collections
import gzip
import random
import re
import sys


def fail(text):
    sys.exit(f"eco_cones: {text}")


# liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;|(\})')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False
        self.state = None
        self.next_state = None
        self.macro = False


def read_liberty(paths, macro_paths):
    cells = {}
    for path, macro in [(path, False) for path in paths] + [(path, True) for path in macro_paths]:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        direction = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, opening, key, value, closing = match.groups()
            if closing:
                if not stack:
                    fail(f"{path}: unbalanced braces")
                kind, name = stack.pop()
                if kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                    names = [name] if kind == "pin" else [f"{name}[{bit}]" for bit in cell.buses.get(name, [])]
                    for bit_name in names:
                        if pin["direction"] == "input":
                            cell.inputs.append(bit_name)
                        elif pin["direction"] == "output":
                            cell.outputs[bit_name] = pin.get("function")
                    pin = None
                if kind == "cell":
                    cells[cell.name] = cell
                    cell = None
                continue
            if group:
                if opening == ";":
                    continue
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cell.macro = macro
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = {"direction": None}
                    if group == "bus":
                        cell.buses[name] = []
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
                    if group == "ff":
                        cell.state = [part.strip() for part in name.split(",")]
                continue
            if cell is None:
                continue
            value = value.strip().strip('"')
            if key == "clock_gating_integrated_cell":
                cell.sequential = True
            elif key == "next_state" and stack and stack[-1][0] == "ff":
                cell.next_state = value
            elif pin is not None and len(stack) == 3:
                if key == "direction":
                    pin["direction"] = value
                elif key == "function":
                    pin["function"] = value
                elif key == "bus_type":
                    pin["bus_type"] = value
            if key == "bus_type" and stack and stack[-1][0] == "bus" and len(stack) == 3:
                cell.buses[stack[-1][1]] = bus_bits(text, value, path)
    return cells


def bus_bits(text, name, path):
    block = re.search(r"\btype\s*\(\s*" + re.escape(name) + r"\s*\)\s*\{([^}]*)\}", text)
    if not block:
        fail(f"{path}: no bus type {name}")
    fields = dict(re.findall(r"(\w+)\s*:\s*([^;]*?)\s*;", block.group(1)))
    low, high = sorted((int(fields["bit_from"]), int(fields["bit_to"])))
    return list(range(low, high + 1))


# liberty functions as python over bit vectors

def function_code(text):
    code = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    code = re.sub(r"\b(\w+)\b", lambda match: "0" if match.group(1) == "0" else f"v['{match.group(1)}']", code)
    return compile(code.strip(), text, "eval")


# netlist

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.vectors = {}
        self.read(path)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return text

    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                fail(f"{self.path}: bad concatenation {text[:60]}")
            items = []
            for part in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", text[1:-1]):
                items.extend(self.bits(part))
            return items
        constant = re.fullmatch(r"(\d+)'b([01]+)", text)
        if constant:
            width = int(constant.group(1))
            return ["1'b" + bit for bit in constant.group(2).rjust(width, "0")]
        name = self.net_name(text)
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        statement = re.compile(r"((?:\\\S+\s|[^;\\])*);")
        for match in statement.finditer(body):
            words = match.group(1).strip()
            if not words:
                continue
            head = words.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                declared = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", words, re.S)
                names = [self.net_name(part) for part in re.findall(r"\\\S+\s|[^,\s]+", declared.group(5))]
                for name in names:
                    if declared.group(2):
                        self.vectors[name] = (int(declared.group(3)), int(declared.group(4)))
                    if head in ("input", "output"):
                        bits = self.bits(name) if not name.startswith("\\") else [name]
                        (self.inputs if head == "input" else self.outputs).extend(bits)
                    elif head == "inout":
                        fail(f"{path}: inout {name}")
                continue
            if head == "assign":
                assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)", words, re.S)
                left = self.bits(assigned.group(1))
                right = self.bits(assigned.group(2))
                if len(left) != len(right):
                    fail(f"{path}: assign widths differ: {words[:80]}")
                self.assigns.extend(zip(left, right))
                continue
            cell = re.match(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", words, re.S)
            if not cell:
                fail(f"{path}: cannot read statement {words[:80]}")
            instance = Instance(self.net_name(cell.group(2)), cell.group(1))
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", cell.group(3)):
                if net:
                    instance.pins[pin] = net
            self.instances[instance.name] = instance


def expand_pins(instance, cell, netlist):
    connected = {}
    for pin, net in instance.pins.items():
        bits = netlist.bits(net)
        if pin in cell.buses:
            indices = sorted(cell.buses[pin], reverse=True)
            if len(bits) != len(indices):
                fail(f"{netlist.path}: {instance.name}/{pin} has {len(bits)} bits, the library {len(indices)}")
            for index, bit in zip(indices, bits):
                connected[f"{pin}[{index}]"] = bit
        else:
            if len(bits) != 1:
                fail(f"{netlist.path}: {instance.name}/{pin} is {len(bits)} bits wide")
            connected[pin] = bits[0]
    return connected


# drivers and loads of one netlist
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sources = {}
        self.gates = {}
        self.pins = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                fail(f"{netlist.path}: no library cell {instance.master} for {instance.name}")
            pins = expand_pins(instance, cell, netlist)
            self.pins[instance.name] = pins
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance.name, pin))
                else:
                    fail(f"{netlist.path}: {instance.master} has no pin {pin}")
            if not cell.sequential and not cell.macro:
                self.gates[instance.name] = cell
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))
        for port in netlist.outputs:
            self.loads[port].append(("port", port))

    # the free variable that drives a net, or None for a gate output
    def source_key(self, net):
        driver = self.driver.get(net)
        if net.startswith("1'b"):
            return None
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        if instance == "assign":
            return None
        cell = self.cells[self.netlist.instances[instance].master]
        if cell.sequential or cell.macro:
            return ("cell", instance, pin)
        return None


# bus name and bit of a free variable
def bus_of(key):
    if key[0] == "port":
        name = key[1]
    elif key[0] == "cell":
        name = key[1] + "/" + key[2]
    else:
        name = key[1]
    bus = re.match(r"(.*)\[(\d+)\](\$_\w+)?(/\w+)?$", name)
    if bus:
        return bus.group(1) + (bus.group(4) or ""), int(bus.group(2))
    return name, 0


# Random vectors in which buses often carry one shared value, zeros or ones, so that compares of two
# buses, or of a bus and a constant, come true often enough to be seen.
class Stimulus:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.shared = {}
        self.modes = {}
        self.values = {}
        self.requested = set()

    def bits(self):
        return self.random.getrandbits(self.width)

    def shared_bit(self, index):
        if index not in self.shared:
            self.shared[index] = self.bits()
        return self.shared[index]

    def value(self, key):
        self.requested.add(key)
        if key in self.values:
            return self.values[key]
        bus, index = bus_of(key)
        if bus not in self.modes:
            first = self.bits()
            second = self.bits()
            third = self.bits()
            # about 3/8 shared, 1/8 zeros, 1/8 ones, 3/8 random
            shared = first & (second | third) & self.mask
            rest = ~first & self.mask
            ones = rest & second & third
            self.modes[bus] = (shared, ones, rest & ~ones)
        shared, ones, free = self.modes[bus]
        value = (self.shared_bit(index) & shared) | ones | (self.bits() & free)
        self.values[key] = value & self.mask
        return self.values[key]


# a flop's output, given the value that D held at the last edge
def flop_output(cell, pin, stored, mask):
    if not cell.state or not cell.next_state:
        return None
    variables = collections.defaultdict(int, {"D": stored, "1": mask})
    state = eval(function_code(cell.next_state), {}, {"v": variables}) & mask
    values = {cell.state[0]: state, cell.state[1]: ~state & mask, "1": mask}
    return eval(function_code(cell.outputs[pin]), {}, {"v": values}) & mask


def simulate(graph, stimulus, constants):
    mask = stimulus.mask
    value = {"1'b0": 0, "1'b1": mask}
    for port, bit in constants.items():
        value[port] = mask if bit else 0
    codes = {}
    pending = collections.Counter()
    ready = []

    def settle(net):
        for instance, pin in graph.loads.get(net, []):
            if instance in ("port",):
                continue
            if instance == "assign":
                value[pin] = value[net]
                settle(pin)
                continue
            if instance not in graph.gates:
                continue
            pending[instance] -= 1
            if pending[instance] == 0:
                ready.append(instance)

    for name, cell in graph.gates.items():
        pending[name] = sum(1 for pin in graph.pins[name] if pin in cell.inputs)
        if pending[name] == 0:
            ready.append(name)
    roots = set()
    for net, driver in graph.driver.items():
        key = graph.source_key(net)
        if key is None:
            continue
        if net in value:
            roots.add(net)
            continue
        if key[0] == "cell":
            cell = graph.cells[graph.netlist.instances[key[1]].master]
            if cell.sequential and cell.state:
                stored = stimulus.value(("cell", key[1], "state"))
                output = flop_output(cell, key[2], stored, mask)
                value[net] = output if output is not None else stimulus.value(key)
            else:
                value[net] = stimulus.value(key)
        else:
            value[net] = stimulus.value(key)
        roots.add(net)
    for net in list(roots) + ["1'b0", "1'b1"]:
        settle(net)
    while ready:
        name = ready.pop()
        cell = graph.gates[name]
        pins = graph.pins[name]
        inputs = {pin: value[pins[pin]] for pin in cell.inputs if pin in pins}
        inputs["1"] = mask
        for pin in cell.inputs:
            if pin not in pins:
                fail(f"{graph.netlist.path}: {name}/{pin} is not connected")
        for pin, function in cell.outputs.items():
            if pin not in pins:
                continue
            if function is None:
                fail(f"{graph.netlist.path}: {cell.name}/{pin} has no function")
            if function not in codes:
                codes[function] = function_code(function)
            value[pins[pin]] = eval(codes[function], {}, {"v": inputs}) & mask
            settle(pins[pin])
    unsettled = [name for name in graph.gates if pending[name] > 0]
    if unsettled:
        fail(f"{graph.netlist.path}: {len(unsettled)} gates not evaluated (a loop or an undriven input), first {unsettled[0]}")
    return value


# endpoints: flop data pins, macro inputs, clock gate enables and output ports

def endpoints(graph):
    found = {}
    for name, instance in graph.netlist.instances.items():
        cell = graph.cells[instance.master]
        if not (cell.sequential or cell.macro):
            continue
        for pin, net in graph.pins[name].items():
            if pin not in cell.inputs or pin in ("CLK", "SE", "SI", "clk", "rclk", "wclk"):
                continue
            found[(name, pin)] = net
    for port in graph.netlist.outputs:
        found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="+", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--skip-endpoint", action="append", default=[], help="regular expression of endpoints not compared")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", nargs=3, default=["INVx2_ASAP7_75t_L", "A", "Y"], help="cell, input, output")
    parser.add_argument("--and-cell", nargs=4, default=["AND2x2_ASAP7_75t_L", "A", "B", "Y"])
    parser.add_argument("--swap-threshold", nargs="*", default=[], help="SUFFIX=SUFFIX, for cells that layout may not use")
    parser.add_argument("--select-fanout", type=int, default=16, help="muxes on one copy of the select")
    parser.add_argument("--complement", nargs="*", default=["AND2x2:NAND2x1", "OR2x2:NOR2x1", "AO21x1:AOI21x1",
                        "AO22x1:AOI22x1", "OA21x2:OAI21x1", "OA22x2:OAI22x1", "AND3x1:NAND3x1", "OR3x1:NOR3x1"],
                        help="cell families that give the same function inverted, with the same pins")
    parser.add_argument("--mux", nargs=6, default=["AO22x2_ASAP7_75t_L", "A1", "A2", "B1", "B2", "Y"],
                        help="and-or cell: select, data when selected, select low, data otherwise, output")
    parser.add_argument("--patch", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib, args.macro_lib)
    cell_library = cells
    complements = {}
    for pair in args.complement:
        first, second = pair.split(":")
        complements[first] = second
        complements[second] = first
    constants = {}
    for item in args.constant:
        port, bit = item.split("=")
        constants[port] = int(bit)
    base = Graph(Netlist(args.base), cells)
    new = Graph(Netlist(args.new), cells)

    # two independent stimuli, and a net matches only where both agree
    runs = []
    for round_seed in (args.seed, args.seed + 1000):
        stimulus = Stimulus(args.width, round_seed)
        base_values = simulate(base, stimulus, constants)
        base_keys = stimulus.requested
        stimulus.requested = set()
        new_values = simulate(new, stimulus, constants)
        runs.append((base_values, new_values, stimulus.mask))

    # free variables of the new netlist that the base does not have
    missing = sorted(stimulus.requested - base_keys)
    report = open(args.report, "w")
    for key in missing:
        print("new free variable without a base counterpart:", key, file=report)

    # endpoints whose function changed
    base_endpoints = endpoints(base)
    new_endpoints = endpoints(new)
    skipped = [re.compile(pattern) for pattern in args.skip_endpoint]
    changed = []
    for key, net in sorted(new_endpoints.items()):
        label = f"{key[0]}/{key[1]}"
        if any(pattern.search(label) for pattern in skipped):
            continue
        if key not in base_endpoints:
            fail(f"endpoint {label} of the new netlist is not in the base")
        base_net = base_endpoints[key]
        if any(runs[i][0][base_net] != runs[i][1][net] for i in range(len(runs))):
            changed.append(key)
    for key in sorted(set(base_endpoints) - set(new_endpoints)):
        label = f"{key[0]}/{key[1]}"
        if not any(pattern.search(label) for pattern in skipped):
            fail(f"endpoint {label} of the base is not in the new netlist")
    print(f"changed endpoints: {len(changed)}", file=report)
    for key in changed:
        print(f"  {key[0]}/{key[1]}", file=report)
    if not changed:
        fail("no endpoint changed")

    # signatures of both runs; a net matches only where both agree
    def signature(side, net):
        return tuple(run[side][net] for run in runs)

    masks = tuple(run[2] for run in runs)

    def invert(value):
        return tuple(~part & mask for part, mask in zip(value, masks))

    def ones(value):
        return sum(bin(part).count("1") for part in value)

    def covers(big, small):
        return all(part & want == want for part, want in zip(big, small))

    base_by_signature = collections.defaultdict(list)
    for net in runs[0][0]:
        base_by_signature[signature(0, net)].append(net)

    # the old cones, to take the base's own net where several are equal
    old_cone = set()
    stack = [base_endpoints[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in old_cone:
            continue
        old_cone.add(net)
        driver = base.driver.get(net)
        if driver and driver[0] in base.gates:
            for pin in base.gates[driver[0]].inputs:
                stack.append(base.pins[driver[0]][pin])
        elif driver and driver[0] == "assign":
            stack.append(driver[1])

    def strong(value):
        count = ones(value)
        return 16 <= count <= args.width * len(runs) - 16

    # a base net with this signature or its complement, as (net, inverted)
    def base_net_for(value):
        for candidate, inverted in [(value, False), (invert(value), True)]:
            nets = base_by_signature.get(candidate)
            if nets:
                inside = sorted(net for net in nets if net in old_cone)
                return (inside or sorted(nets))[0], inverted
        return None

    cells = []
    inverters = {}

    # the size of a cell's family with at least the drive of two, for the copies of a late select
    def stronger(master):
        found = re.match(r"(.*?)x(\d+)(f?)(_ASAP7_75t_\w+)$", master)
        if not found or int(found.group(2)) >= 2:
            return master
        sizes = []
        for name in cell_library:
            other = re.match(re.escape(found.group(1)) + r"x(\d+)(f?)" + re.escape(found.group(4)) + "$", name)
            if other and int(other.group(1)) >= 2:
                sizes.append((int(other.group(1)), name))
        return min(sizes)[1] if sizes else master

    def add_cell(master, inputs, outputs, source):
        for old, new_threshold in (item.split("=") for item in args.swap_threshold):
            if master.endswith(old) and master[:-len(old)] + new_threshold in cell_library:
                master = master[:-len(old)] + new_threshold
        name = f"{args.prefix}_{len(cells)}"
        cells.append({"name": name, "master": master, "inputs": inputs,
                      "outputs": {pin: f"{name}_{pin}" for pin in outputs}, "source": source})
        return cells[-1]

    def inverted_base(net):
        if net not in inverters:
            inverters[net] = add_cell(args.inverter[0], {args.inverter[1]: ("base", net)}, [args.inverter[2]],
                                      f"inverter of {net}")
        return ("new", inverters[net]["outputs"][args.inverter[2]])

    # copy of a new netlist's net, back to nets that the base already has
    copied = {}

    def connect(net):
        if net.startswith("1'b"):
            fail(f"a copied gate is tied to {net}")
        value = signature(1, net)
        found = base_net_for(value) if strong(value) else None
        if found is not None:
            base_net, inverted = found
            return inverted_base(base_net) if inverted else ("base", base_net)
        driver = new.driver.get(net)
        if driver is None or driver[0] not in new.gates:
            fail(f"new net {net} matches no base net and is not a gate output ({driver})")
        instance, pin = driver
        if instance not in copied:
            copied[instance] = None
            cell = new.gates[instance]
            inputs = {input_pin: connect(new.pins[instance][input_pin]) for input_pin in cell.inputs}
            outputs = [output for output in cell.outputs if output in new.pins[instance]]
            copied[instance] = add_cell(new.netlist.instances[instance].master, inputs, outputs, f"copy of {instance}")
        return ("new", copied[instance]["outputs"][pin])

    # a net of either netlist, given as (side, net, inverted)
    def connect_value(item):
        side, net, inverted = item
        if side == 0:
            return inverted_base(net) if inverted else ("base", net)
        target = connect(net)
        if not inverted:
            return target
        cell = add_cell(args.inverter[0], {args.inverter[1]: target}, [args.inverter[2]], f"inverter of {net}")
        return ("new", cell["outputs"][args.inverter[2]])

    # The new data of each changed register is taken in by a mux in front of its old data: where the
    # select is high it passes a net of the base that equals the new data there, and elsewhere the old
    # data is unchanged. Only the select's logic and the muxes are added.
    def mux_in(keys):
        wanted = {}
        delta = tuple(0 for _ in runs)
        for key in keys:
            old = signature(0, base_endpoints[key])
            new_value = signature(1, new_endpoints[key])
            change = tuple(a ^ b for a, b in zip(old, new_value))
            wanted[key] = (old, new_value, change)
            delta = tuple(a | b for a, b in zip(delta, change))
        agree = masks
        alternatives = {}
        for key in keys:
            old, new_value, change = wanted[key]
            best = None
            for net in runs[0][0]:
                value = signature(0, net)
                for inverted in (False, True):
                    candidate = invert(value) if inverted else value
                    difference = tuple(a ^ b for a, b in zip(candidate, new_value))
                    if any(part & want for part, want in zip(difference, delta)):
                        continue
                    score = (ones(invert(difference)), net in old_cone, not inverted)
                    if best is None or score > best[0]:
                        best = (score, net, inverted, invert(difference))
            if best is None:
                print(f"  no base net equals the new data of {key[0]}/{key[1]} where it changes", file=report)
                return None
            alternatives[key] = (best[1], best[2])
            agree = tuple(a & b for a, b in zip(agree, best[3]))

        # select: one net, or two ANDed, between the change and the agreement
        def fits(value):
            return covers(value, delta) and covers(agree, value)

        pool = []
        for side in (0, 1):
            for net in runs[0][side]:
                value = signature(side, net)
                for inverted in (False, True):
                    candidate = invert(value) if inverted else value
                    if covers(candidate, delta):
                        pool.append((ones(candidate), side, net, inverted, candidate))
        pool.sort(key=lambda item: (item[0], -item[1], item[2]))
        select = None
        for item in pool:
            if fits(item[4]):
                select = [item]
                break
        if select is None:
            short = pool[:400]
            for first in range(len(short)):
                for second in range(first + 1, len(short)):
                    both = tuple(a & b for a, b in zip(short[first][4], short[second][4]))
                    if covers(agree, both):
                        select = [short[first], short[second]]
                        break
                if select:
                    break
        if select is None:
            print(f"  no select: change {ones(delta)}, agreement {ones(agree)}, {len(pool)} nets cover the change,"
                  f" the least with {pool[0][0] if pool else 0}", file=report)
            for item in pool[:5]:
                print(f"    {item[0]} {item[1]} {item[2]} {item[3]} outside the agreement {ones(tuple(a & ~b for a, b in zip(item[4], agree)))}", file=report)
            return None
        return alternatives, select

    reconnect = []
    groups = collections.defaultdict(list)
    for key in changed:
        groups[key[0].rsplit(".", 1)[0] if key[0] != "port" else "port"].append(key)
    for unit, keys in sorted(groups.items()):
        plan = mux_in(keys)
        if plan is None:
            print(f"{unit}: no mux-in select found; the new cones are copied", file=report)
            for key in keys:
                reconnect.append((key, connect(new_endpoints[key])))
            continue
        alternatives, select = plan
        terms = [connect_value(item[1:4]) for item in select]
        text = " and ".join(("!" if item[3] else "") + ("base " if item[1] == 0 else "new ") + item[2] for item in select)
        print(f"{unit}: select {text}", file=report)
        if len(terms) == 2:
            both = add_cell(args.and_cell[0], {args.and_cell[1]: terms[0], args.and_cell[2]: terms[1]}, [args.and_cell[3]],
                            f"select of {unit}")
            terms = [("new", both["outputs"][args.and_cell[3]])]
        select_net = terms[0]
        plan_muxes = {}
        for key in keys:
            old_net = base_endpoints[key]
            alternative, inverted = alternatives[key]
            print(f"  {key[0]}/{key[1]}: {'!' if inverted else ''}{alternative} where selected, else {old_net}", file=report)
            plan_muxes.setdefault((old_net, alternative, inverted), []).append(key)

        # The select's last gate is copied for every few muxes, each copy with a twin that gives the
        # select inverted, so that the late select drives no long net and takes no inverter.
        driver = next((cell for cell in cells if select_net[0] == "new" and select_net[1] in cell["outputs"].values()), None)
        twin = None
        if driver is not None and len(driver["outputs"]) == 1:
            family, threshold = re.match(r"(.*?)(_ASAP7_75t_\w+)?$", driver["master"]).groups()
            if family in complements and f"{complements[family]}{threshold or ''}" in cell_library:
                twin = f"{complements[family]}{threshold or ''}"
            twin = stronger(twin)
        items = sorted(plan_muxes.items())
        for first in range(0, len(items), args.select_fanout):
            if twin is None:
                high_select = select_net
                low_cell = add_cell(args.inverter[0], {args.inverter[1]: select_net}, [args.inverter[2]],
                                    f"select of {unit}, inverted")
                low_select = ("new", low_cell["outputs"][args.inverter[2]])
            else:
                if first == 0:
                    driver["master"] = stronger(driver["master"])
                    high_cell = driver
                else:
                    high_cell = add_cell(driver["master"], dict(driver["inputs"]), list(driver["outputs"]), f"select of {unit}, copy")
                low_cell = add_cell(twin, dict(driver["inputs"]), list(driver["outputs"]), f"select of {unit}, inverted")
                high_select = ("new", next(iter(high_cell["outputs"].values())))
                low_select = ("new", next(iter(low_cell["outputs"].values())))
            for (old_net, alternative, inverted), mux_keys in items[first:first + args.select_fanout]:
                high = inverted_base(alternative) if inverted else ("base", alternative)
                pins = dict(zip(args.mux[1:5], [high_select, high, low_select, ("base", old_net)]))
                mux = add_cell(args.mux[0], pins, [args.mux[5]], f"mux of {mux_keys[0][0]}")
                for key in mux_keys:
                    reconnect.append((key, ("new", mux["outputs"][args.mux[5]])))

    # an inverter behind a new gate that drives nothing else becomes that gate's twin
    def family_of(master):
        family, threshold = re.match(r"(.*?)(_ASAP7_75t_\w+)?$", master).groups()
        return family, threshold or ""

    def is_inverter(master):
        cell = cell_library[master]
        return (len(cell.inputs) == 1 and len(cell.outputs) == 1
                and next(iter(cell.outputs.values())).replace(" ", "") in (f"!{cell.inputs[0]}", f"(!{cell.inputs[0]})"))

    merged = True
    while merged:
        merged = False
        readers = collections.Counter(net for cell in cells for kind, net in cell["inputs"].values() if kind == "new")
        readers.update(net for key, (kind, net) in reconnect if kind == "new")
        for cell in cells:
            if not is_inverter(cell["master"]):
                continue
            kind, net = next(iter(cell["inputs"].values()))
            source = next((other for other in cells if kind == "new" and net in other["outputs"].values()), None)
            if source is None or len(source["outputs"]) != 1 or readers[net] != 1:
                continue
            family, threshold = family_of(source["master"])
            if family not in complements or f"{complements[family]}{threshold}" not in cell_library:
                continue
            cell["master"] = f"{complements[family]}{threshold}"
            cell["inputs"] = dict(source["inputs"])
            cell["outputs"] = {next(iter(source["outputs"])): next(iter(cell["outputs"].values()))}
            cell["source"] += f", with {source['name']}"
            cells.remove(source)
            merged = True
            break

    print(f"added cells: {len(cells)}", file=report)
    for cell in cells:
        print(f"  {cell['name']} {cell['master']} {cell['source']}", file=report)

    # the patch as Tcl lists: cells {name master}, pins {cell pin net kind}, endpoints {cell pin net kind}
    def tcl(text):
        return "{" + text + "}"

    with open(args.patch, "w") as patch:
        print("set eco_cells {", file=patch)
        for cell in cells:
            print(f"  {{{tcl(cell['name'])} {cell['master']}}}", file=patch)
        print("}", file=patch)
        print("set eco_pins {", file=patch)
        for cell in cells:
            for pin, (kind, net) in cell["inputs"].items():
                print(f"  {{{tcl(cell['name'])} {pin} {tcl(net)} {kind}}}", file=patch)
            for pin, net in cell["outputs"].items():
                print(f"  {{{tcl(cell['name'])} {pin} {tcl(net)} new}}", file=patch)
        print("}", file=patch)
        print("set eco_endpoints {", file=patch)
        for key, (kind, net) in reconnect:
            print(f"  {{{tcl(key[0])} {tcl(key[1])} {tcl(net)} {kind}}}", file=patch)
        print("}", file=patch)
    report.close()
    print(f"eco_cones: {len(changed)} endpoints changed, {len(cells)} cells added")


if __name__ == "__main__":
    main()
