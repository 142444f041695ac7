#!/usr/bin/env python3
"""Scan shift through every chain of the placed or routed design."""

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SLICE_CHAINS = 8
TOP_FIRST_CHAIN = 48
RESULT = re.compile(r"^scan_shift: chain (\d+) length (\d+) first_output_edge (-?\d+) "
                    r"mismatches (\d+) (PASS|FAIL)$")
DONE = re.compile(r"^scan_shift: done, (\d+) of (\d+) chains shift$")
MODULE = re.compile(r"(`timescale[^\n]*\n`celldefine\n)?module\s+(\w+)\b.*?endmodule\n(`endcelldefine\n)?", re.S)
CELL_FILE = re.compile(r"asap7sc7p5t_.*_RVT_TT_.*\.v$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        self.drivers = {}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens_of(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' "
                               f"near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range_of(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits_of_name(self, module, name):
        bounds = module.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # one expression of a connection, as a list of bits, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if re.match(r"\d+'", token):
            self.take()
            base = token.split("'")[1][0].lower()
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            if base != "b":
                value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(value, f"0{width}b")
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return self.bits_of_name(module, name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bounds = self.range_of()
                while True:
                    name = self.take()
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    module.assigns[target] = source
                continue
            cell = token
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            self.take(")")
            self.take(";")
            if name in module.instances:
                raise NetlistError(f"{self.path}: instance {name} given twice in {module.name}")
            module.instances[name] = (cell, pins)


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} not found")
    parser = Parser(tokens_of(read_text(path)), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: unexpected '{parser.peek()}' outside a module")
        module = parser.module()
        modules[module.name] = module
    return modules


# ports of the cell and macro models: non-ANSI cells and ANSI macros
def model_ports(paths):
    models = {}
    header = re.compile(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.S)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[[^\]]*\])?\s*([^;]*);")
    ansi = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
    for path in paths:
        text = COMMENT.sub(" ", read_text(path))
        for match in header.finditer(text):
            name, _, port_text, body = match.groups()
            module = Module(name)
            if re.search(r"\b(input|output|inout)\b", port_text):
                for item in ansi.finditer(port_text):
                    direction, bounds, msb, lsb, pin = item.groups()
                    module.direction[pin] = direction
                    if bounds:
                        module.ranges[pin] = (int(msb), int(lsb))
            else:
                for item in declaration.finditer(body):
                    if item.group(2):
                        raise NetlistError(f"{path}: vector pin in cell {name}")
                    for pin in item.group(3).split(","):
                        module.direction[pin.strip()] = item.group(1)
            models[name] = module
    return models


def port_bit_names(module, port):
    bounds = module.ranges.get(port)
    if bounds is None:
        return [port]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# net bit -> (instance, cell, pin bit) of the output that drives it
def index_drivers(module, models):
    for name, (cell, pins) in module.instances.items():
        owner = models.get(cell)
        if owner is None:
            raise NetlistError(f"no model for cell {cell} (instance {name} in {module.name})")
        for pin, bits in pins.items():
            if owner.direction.get(pin) != "output":
                continue
            names = port_bit_names(owner, pin)
            if len(names) != len(bits):
                raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits, "
                                   f"{len(names)} expected")
            for pin_bit, net in zip(names, bits):
                if net in module.drivers:
                    raise NetlistError(f"{module.name}: net {net} has two drivers")
                module.drivers[net] = (name, cell, pin_bit)


def input_bits(module):
    bits = set()
    for port, direction in module.direction.items():
        if direction == "input":
            bits.update(port_bit_names(module, port))
    return bits


def pin_net(module, instance, pin):
    bits = module.instances[instance][1].get(pin, [])
    if len(bits) != 1:
        raise NetlistError(f"{module.name}/{instance}: pin {pin} is not connected")
    return bits[0]


class Segment:
    """A traced stretch of chain inside one module, from an output port back to an input port."""

    def __init__(self):
        self.flops = []
        self.inverters = 0
        self.slices = []
        self.entry = None
        self.fault = None


def trace(module, start, modules, slice_segment):
    segment = Segment()
    inputs = input_bits(module)
    net = start
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            segment.fault = f"tied to constant {net} in {module.name}"
            return segment
        if net in inputs:
            segment.entry = net
            return segment
        if net in module.assigns:
            net = module.assigns[net]
            continue
        driver = module.drivers.get(net)
        if driver is None:
            segment.fault = f"net {net} in {module.name} has no driver"
            return segment
        instance, cell, pin = driver
        if SCAN_FLOP.match(cell) and pin == "QN":
            segment.flops.append(instance)
            try:
                net = pin_net(module, instance, "SI")
            except NetlistError as error:
                segment.fault = str(error)
                return segment
            continue
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
            if INVERTER.match(cell):
                segment.inverters += 1
            try:
                net = pin_net(module, instance, "A")
            except NetlistError as error:
                segment.fault = str(error)
                return segment
            continue
        if cell in modules:
            inner = slice_segment(cell, pin)
            if inner.fault is not None:
                segment.fault = f"{instance}: {inner.fault}"
                return segment
            segment.slices.append((instance, pin, inner))
            segment.inverters += inner.inverters
            port = inner.entry.partition("[")[0]
            names = port_bit_names(modules[cell], port)
            bits = module.instances[instance][1].get(port, [])
            if len(bits) != len(names):
                segment.fault = f"{instance}: pin {port} is not connected"
                return segment
            net = bits[names.index(inner.entry)]
            continue
        segment.fault = f"chain passes through {cell} {instance} pin {pin} in {module.name}"
        return segment
    segment.fault = f"the chain from {start} in {module.name} closes on itself at {net}"
    return segment


def chains_of(top, modules, chain_count):
    slice_cache = {}

    def slice_segment(cell, pin):
        if (cell, pin) not in slice_cache:
            slice_cache[(cell, pin)] = trace(modules[cell], pin, modules, slice_segment)
        return slice_cache[(cell, pin)]

    results = []
    for chain in range(chain_count):
        segment = trace(top, f"scan_out[{chain}]", modules, slice_segment)
        length = len(segment.flops) + sum(len(inner.flops) for _, _, inner in segment.slices)
        fault = segment.fault
        where = "top"
        if fault is None and segment.entry != f"scan_in[{chain}]":
            fault = f"enters at {segment.entry}, not scan_in[{chain}]"
        if fault is None:
            if chain < TOP_FIRST_CHAIN:
                expected = (f"u_slice{chain // SLICE_CHAINS}", f"scan_out[{chain % SLICE_CHAINS}]",
                            f"scan_in[{chain % SLICE_CHAINS}]")
                found = [(instance, pin, inner.entry) for instance, pin, inner in segment.slices]
                if found != [expected]:
                    fault = f"passes {found or 'no slice'}, expected {expected[0]} chain {chain % SLICE_CHAINS}"
                where = f"{expected[0]} chain {chain % SLICE_CHAINS}"
            elif segment.slices:
                fault = f"top chain passes through {segment.slices[0][0]}"
        if fault is None and length == 0:
            fault = "no flop on the chain"
        if fault is None and segment.inverters % 2:
            fault = f"{segment.inverters} inverters on the chain change its polarity"
        results.append({"chain": chain, "where": where, "length": length, "fault": fault,
                        "top_flops": segment.flops, "slices": segment.slices})
    return results, slice_cache


# scan flops on no chain or on more than one, per module
def flop_coverage(top, modules, results, slice_cache):
    used = {top.name: [flop for result in results for flop in result["top_flops"]]}
    for (cell, _), inner in slice_cache.items():
        used.setdefault(cell, []).extend(inner.flops)
    problems = []
    for name, flops in used.items():
        counts = collections.Counter(flops)
        scan_flops = [instance for instance, (cell, _) in modules[name].instances.items()
                      if SCAN_FLOP.match(cell)]
        missing = [instance for instance in scan_flops if instance not in counts]
        doubled = [instance for instance, count in counts.items() if count > 1]
        if missing:
            problems.append(f"{name}: {len(missing)} scan flops on no chain, first {missing[0]}")
        if doubled:
            problems.append(f"{name}: {len(doubled)} scan flops on two chains, first {doubled[0]}")
    return problems


def own_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# Each flop gets 10 ps from clock to output. The cell models have no delay without their timing,
# so a flop whose clock passes more buffers or a clock gate than its neighbour's could otherwise
# take the neighbour's new value on the same edge.
def write_cells(cell_dir, own, output):
    sources = sorted(name for name in os.listdir(cell_dir) if CELL_FILE.match(name))
    if not sources:
        raise NetlistError(f"no cell models in {cell_dir}")
    with open(output, "w") as handle:
        for source in sources:
            with open(os.path.join(cell_dir, source)) as model:
                text = model.read()
            text = MODULE.sub(lambda match: "" if match.group(2) in own else match.group(0), text)
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
            # the kit has models of its RVT cells only, and the other flavours share their functions
            for flavour in ("R", "L", "SL"):
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
                handle.write("\n")


def simulate(args, results, work):
    cells = os.path.join(work, "cells.v")
    write_cells(args.cells, own_modules(args.models), cells)
    with open(os.path.join(work, "scan_chains.hex"), "w") as handle:
        for result in results:
            length = result["length"] if result["fault"] is None else 0
            handle.write(f"{length:08x}\n")
    files = [args.package, *args.models, "-v", cells, args.slice_netlist, args.top_netlist,
             args.testbench]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(item) if os.path.exists(item) else item
                               for item in files) + "\n")
    log = os.path.join(work, "shift.log")
    command = args.simulator + ["-f", os.path.join(work, "files.f"),
                                f"+scan_chains={os.path.join(work, 'scan_chains.hex')}"]
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
    print(f"simulation: exit {status} after {time.time() - start:.0f} s, log {log}")
    return status, read_text(log)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models")
    parser.add_argument("--write-cells", metavar="FILE",
                        help="only write the cell models for another netlist simulation")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--package")
    parser.add_argument("--testbench")
    parser.add_argument("--work")
    parser.add_argument("--chains", type=int, default=52)
    parser.add_argument("simulator", nargs=argparse.REMAINDER,
                        help="after --: the simulator's command, to which a file list is added")
    args = parser.parse_args()
    if args.write_cells:
        try:
            write_cells(args.cells, own_modules(args.models), args.write_cells)
        except (NetlistError, OSError) as error:
            print(f"cell models: FAIL, {error}")
            return 1
        return 0
    missing = [name for name in ("top_netlist", "slice_netlist", "package", "testbench", "work")
               if getattr(args, name) is None]
    if missing:
        parser.error("missing " + ", ".join("--" + name.replace("_", "-") for name in missing))
    args.simulator = [word for word in args.simulator if word != "--"]
    if not args.simulator:
        parser.error("no simulator command given after --")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # chains from the netlists
    start = time.time()
    try:
        modules = read_netlist(args.slice_netlist)
        top_modules = read_netlist(args.top_netlist)
        if "stash_cache" not in top_modules or "cache_slice" not in modules:
            raise NetlistError("the netlists must hold stash_cache and cache_slice")
        modules.update(top_modules)
        models = model_ports(
            [os.path.join(args.cells, name) for name in os.listdir(args.cells) if CELL_FILE.match(name)]
            + args.models)
        models.update({name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"): model
                       for name, model in list(models.items()) for flavour in ("L", "SL")})
        models.update(modules)
        for module in modules.values():
            index_drivers(module, models)
        top = modules["stash_cache"]
        results, slice_cache = chains_of(top, modules, args.chains)
        problems = flop_coverage(top, modules, results, slice_cache)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan shift: FAIL, netlists not read: {error}")
        return 1
    print(f"netlists traced in {time.time() - start:.0f} s")

    # shift simulation of the flat design
    try:
        status, log = simulate(args, results, args.work)
    except (NetlistError, OSError) as error:
        print(f"simulation: FAIL, not run: {error}")
        status, log = None, ""
    reported = {}
    done = None
    unparsed = []
    for line in log.splitlines():
        if not line.startswith("scan_shift:"):
            continue
        match = RESULT.match(line)
        if match:
            reported[int(match.group(1))] = match.groups()
            continue
        match = DONE.match(line)
        if match:
            done = match.groups()
            continue
        unparsed.append(line)

    failed = 0
    for result in results:
        chain = result["chain"]
        verdict = "PASS"
        note = ""
        if result["fault"] is not None:
            verdict, note = "FAIL", result["fault"]
        elif chain not in reported:
            verdict, note = "FAIL", "no result from the simulation"
        else:
            _, length, first, mismatches, sim_verdict = reported[chain]
            if int(length) != result["length"]:
                verdict, note = "FAIL", f"testbench used length {length}"
            elif sim_verdict != "PASS" or int(mismatches) != 0:
                verdict, note = "FAIL", f"first output after edge {first}, {mismatches} mismatches"
        failed += verdict != "PASS"
        print(f"chain {chain:2d}  scan_in[{chain}] -> scan_out[{chain}]  {result['where']:<18} "
              f"length {result['length']:6d}  {verdict}{'  ' + note if note else ''}")

    for problem in problems:
        print(f"flops: FAIL, {problem}")
    if status is not None and status != 0:
        print(f"simulation: FAIL, the simulator exited with {status}")
    if done is None:
        print("simulation: FAIL, no closing line from the testbench")
    for line in unparsed:
        print(f"simulation: FAIL, unparsed line: {line}")
    passed = len(results) - failed
    ok = failed == 0 and not problems and status == 0 and done is not None and not unparsed
    print(f"scan shift: {'PASS' if ok else 'FAIL'}, {passed} of {len(results)} chains shift")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
