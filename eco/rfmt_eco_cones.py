#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fake)")
BUFFER = re.compile(r"^(BUF|HB)")
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}
BLOCK = 512
DENSITIES = [1, 1, 1, 2, 4, 6, -2, -4, -6]
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1


def progress(message):
    print(f"rfmt_eco_cones: {message}", flush=True)


def fail(message):
    print(f"rfmt_eco_cones: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Read pin directions from the LEF files
def read_directions(lef_files):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs, inputs


# Read each cell's output functions from the Liberty files
def read_functions(lib_files):
    functions = defaultdict(dict)
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    try:
                        functions[cell][pin] = parse_function(found.group(1))
                    except ValueError:
                        functions[cell].pop(pin, None)
    return functions


# Turn a Liberty function into a tree of (operator, operands)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]|'", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = negation()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        if peek() == "(":
            take()
            node = either()
            if take() != ")":
                raise ValueError(text)
        elif peek() in ("0", "1"):
            node = ("const", take())
        elif peek() is None:
            raise ValueError(f"unparsed function {text}")
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] == "1" else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Random patterns for a register output or an input port, some blocks sparse and some dense
def pattern(key):
    generator = random.Random(key)
    value = 0
    for index, density in enumerate(DENSITIES):
        word = generator.getrandbits(BLOCK)
        for _ in range(abs(density) - 1):
            word &= generator.getrandbits(BLOCK)
        if density < 0:
            word ^= (1 << BLOCK) - 1
        value |= word << (index * BLOCK)
    return value


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# Parse a flat Yosys netlist: ports, cells and their pin connections
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} holds assign statements, which this reader does not take")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("wire", "input", "output", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|(?:\\\S+\s)|[^()]*?)\s*\)", pins, re.S):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = CONSTANTS.get(bit, unescape(bit))
            else:
                connections[pin] = CONSTANTS.get(net, unescape(net))
        cells[unescape(name)] = (master, connections)
    progress(f"{path}: {len(cells)} cells, {len(ports)} port bits")
    return ports, cells


class Netlist:
    def __init__(self, path, outputs, inputs, functions):
        self.ports, self.cells = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in outputs and master not in inputs:
                fail(f"{path}: no LEF pins for {master}")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    # Simulate a net on the shared random patterns of registers, ports and constants
    def sign(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in ("0", "1"):
                self.signature[current] = 0 if current == "0" else MASK
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) != "input":
                    fail(f"net {current} has no driver")
                self.signature[current] = pattern("port:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if self.sequential(name):
                self.signature[current] = pattern(f"leaf:{name}/{pin}")
                stack.pop()
                continue
            if pin not in self.functions.get(master, {}):
                fail(f"no Liberty function for {master}/{pin}")
            inputs = [p for p in pins if p not in self.outputs[master]]
            pending = [pins[p] for p in inputs if pins[p] not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.signature[pins[p]] for p in inputs}
            self.signature[current] = evaluate(self.functions[master][pin], values)
            stack.pop()
        return self.signature[net]

    # Endpoints: every input of a register, clock gate or macro, and every output port
    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.sequential(name):
                for pin, net in pins.items():
                    if pin not in self.outputs[master]:
                        points[f"{name}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                points["port:" + port] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_nan")
    parser.add_argument("--out", required=True, help="patch for the database stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, inputs = read_directions(args.lef)
    functions = read_functions(args.lib)
    progress(f"{len(functions)} cells with Liberty functions")
    base = Netlist(args.base, outputs, inputs, functions)
    eco = Netlist(args.eco, outputs, inputs, functions)

    # Match registers that synthesis left unnamed by their named input nets
    generic = re.compile(r"^_\d+_$")
    def named_inputs(netlist, name):
        master, pins = netlist.cells[name]
        return master, tuple(sorted((p, n) for p, n in pins.items()
                                    if p not in outputs[master] and not generic.match(n)))
    base_unnamed = {}
    for name in base.cells:
        if generic.match(name) and base.sequential(name):
            base_unnamed.setdefault(named_inputs(base, name), []).append(name)
    renames = {}
    for name in list(eco.cells):
        if generic.match(name) and eco.sequential(name):
            match = base_unnamed.get(named_inputs(eco, name), [])
            if len(match) != 1 or not named_inputs(eco, name)[1]:
                fail(f"unnamed register {name} of the ECO matches {len(match)} registers of the base")
            renames[name] = match[0]
    for old_name, new_name in renames.items():
        if new_name in eco.cells and new_name not in renames:
            fail(f"renaming {old_name} to {new_name} would clash")
    cells = {renames.get(name, name): value for name, value in eco.cells.items() if name not in renames}
    cells.update({renames[name]: eco.cells[name] for name in renames})
    eco.cells = cells
    eco.driver = {net: (renames.get(name, name), pin) for net, (name, pin) in eco.driver.items()}
    progress(f"{len(renames)} unnamed registers matched by their inputs")

    # Compare register sets and endpoints
    base_points = base.endpoints()
    eco_points = eco.endpoints()
    if set(base_points) != set(eco_points):
        only_base = sorted(set(base_points) - set(eco_points))[:10]
        only_eco = sorted(set(eco_points) - set(base_points))[:10]
        fail(f"endpoints differ: only in the base {only_base}, only in the ECO {only_eco}")
    for name in base.cells:
        if base.sequential(name) and base.cells[name][0] != eco.cells[name][0]:
            fail(f"register {name} is {base.cells[name][0]} in the base and {eco.cells[name][0]} in the ECO")
    progress(f"{len(base_points)} endpoints in both netlists")

    base_by_signature = {}
    for net in ["0", "1"] + sorted(n for n, k in base.ports.items() if k == "input") + sorted(base.driver):
        value = base.sign(net)
        held = base_by_signature.get(value)
        if held is None or (held in base.driver and BUFFER.match(base.cells[base.driver[held][0]][0])):
            base_by_signature[value] = net
    changed = sorted(point for point in eco_points
                     if eco.sign(eco_points[point]) != base.sign(base_points[point]))
    progress(f"{len(changed)} endpoints whose next state changes")
    if not changed:
        fail("no endpoint changes: the patch has no effect on the netlist")

    # Walk the new cones back to nets that the base already has
    new_cells = []
    new_nets = {}
    seen = set()
    stack = [eco_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in seen or eco.sign(net) in base_by_signature:
            continue
        seen.add(net)
        if net not in eco.driver:
            fail(f"net {net} of the new cone has no driver and no match in the base")
        name, pin = eco.driver[net]
        if eco.sequential(name):
            fail(f"the new cone reaches register {name}, which has no match in the base")
        new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
        new_cells.append(name)
        master, pins = eco.cells[name]
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                stack.append(input_net)

    # Name where each read net comes from in the base, through the base's buffers, since the
    # floorplan may have removed some of them
    def source(net):
        if net in new_nets:
            return "new " + new_nets[net]
        base_net = base_by_signature[eco.sign(net)]
        choices = []
        while True:
            if base_net in ("0", "1"):
                return "const " + base_net
            if base_net not in base.driver:
                return "port " + base_net
            driver, pin = base.driver[base_net]
            choices.append(f"pin {driver} {pin} {base_net}")
            master, pins = base.cells[driver]
            if not BUFFER.match(master):
                return " | ".join(choices)
            base_net = next(n for p, n in pins.items() if p not in outputs[master])

    lines = []
    for index, name in enumerate(sorted(new_cells)):
        master, pins = eco.cells[name]
        cell = f"{args.prefix}_{index}"
        lines.append(f"cell {cell} {master} {name}")
        for pin in sorted(pins):
            net = pins[pin]
            if pin in outputs[master]:
                lines.append(f"drive {cell} {pin} {new_nets[net]}")
            else:
                lines.append(f"load {cell} {pin} " + source(net))
    for point in changed:
        if point.startswith("port:"):
            fail(f"output port {point} changes; this stage only rewires register and macro inputs")
        register, pin = point.rsplit("/", 1)
        lines.append(f"endpoint {register} {pin} " + source(eco_points[point]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"endpoints compared: {len(base_points)}\n")
        handle.write(f"endpoints changed: {len(changed)}\n")
        for point in changed:
            handle.write(f"  {point}\n")
        handle.write(f"cells copied: {len(new_cells)}\n")
        for name in sorted(new_cells):
            handle.write(f"  {name} {eco.cells[name][0]}\n")
    progress(f"{len(new_cells)} cells to copy, {len(new_nets)} new nets; patch in {args.out}")


if __name__ == "__main__":
    main()
