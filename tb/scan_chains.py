#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py : scan chain tracer of a gate-level netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
SCAN_DATA_PIN = "SCD"

# Cells that may sit on a scan path between two flops, with their input,
# output and whether they invert
PATH_CELLS = [
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_dlygate4sd\d_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]

# Flop outputs that a chain may leave by
FLOP_OUTPUTS = [("Q", False), ("Q_N", True)]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def base_name(token):
    # An escaped name that is also a plain name is the same identifier.
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def vector_bits(module, name, bounds=None):
    if bounds is None:
        bounds = module.ranges.get(name)
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [bit_name(name, index) for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to_module(self, top):
        while self.position < len(self.tokens):
            if self.take() == "module" and base_name(self.peek()) == top:
                return True
        return False

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                if self.peek() == "}":
                    break
                bits.extend(self.parse_expression(module))
                if self.peek() == ",":
                    self.take()
            self.take("}")
            return bits
        if token[0].isdigit() or token[0] == "'":
            self.take()
            return [None] * constant_width(token)
        name = base_name(self.take())
        if self.peek() != "[":
            return vector_bits(module, name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            second = int(self.take())
            self.take("]")
            return vector_bits(module, name, (first, second))
        self.take("]")
        return [bit_name(name, first)]

    def parse_declaration(self, module, kind):
        bounds = None
        while self.peek() in ("wire", "reg", "signed", "tri"):
            self.take()
        if self.peek() == "[":
            bounds = self.parse_range()
        while True:
            name = base_name(self.take())
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def parse_instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = base_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError(f"instance {name} connects by position, which is not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def parse_module(self, top):
        if not self.skip_to_module(top):
            raise NetlistError(f"no module {top}")
        module = Module(top)
        self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.skip_group()
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(module, token)
            elif token == "assign":
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            else:
                self.parse_instance(module, token)


def constant_width(token):
    if "'" not in token:
        return 32
    width = token.split("'")[0]
    return int(width) if width else 32


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def path_cell(cell):
    for pattern, input_pin, output_pin, inverting in PATH_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


class Design:
    def __init__(self, module):
        self.nets = Nets()
        for left, right in module.aliases:
            if left is not None and right is not None:
                self.nets.join(left, right)

        self.flops = {}
        self.flop_outputs = {}
        self.path_outputs = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                self.flops[name] = cell
                outputs = []
                for pin, inverting in FLOP_OUTPUTS:
                    if pins.get(pin) is not None:
                        outputs.append((self.nets.find(pins[pin]), inverting))
                self.flop_outputs[name] = outputs
                if pins.get(SCAN_DATA_PIN) is not None:
                    self.add_load(pins[SCAN_DATA_PIN], ("flop", name))
                continue
            kind = path_cell(cell)
            if kind is None:
                continue
            input_pin, output_pin, inverting = kind
            if pins.get(input_pin) is not None and pins.get(output_pin) is not None:
                self.path_outputs[name] = (self.nets.find(pins[output_pin]), inverting)
                self.add_load(pins[input_pin], ("cell", name))

        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in vector_bits(module, port):
                    self.output_ports.setdefault(self.nets.find(bit), []).append(bit)
        self.scan_inputs = scan_ports(module, "scan_in")
        self.scan_outputs = scan_ports(module, "scan_out")

    def add_load(self, bit, load):
        self.loads.setdefault(self.nets.find(bit), []).append(load)

    # Scan continuations of a net: scan data pins and scan outputs, through
    # buffers and inverters. Functional loads are not followed.
    def successors(self, net, inverted, cells, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port in self.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted, cells))
        for kind, name in self.loads.get(net, []):
            if kind == "flop":
                found.append(("flop", name, inverted, cells))
            else:
                output, inverting = self.path_outputs[name]
                found.extend(self.successors(output, inverted ^ inverting, cells + 1, seen))
        return found

    def flop_successors(self, flop, inverted):
        found = []
        seen = set()
        for net, inverting in self.flop_outputs[flop]:
            found.extend(self.successors(net, inverted ^ inverting, 0, seen))
        return found


def scan_ports(module, port):
    if port not in module.directions or port not in module.ranges:
        return {}
    return {int(bit[len(port) + 1:-1]): bit for bit in vector_bits(module, port)}


# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

def describe(item):
    kind, name = item[0], item[1]
    return f"scan output {name}" if kind == "port" else f"flop {name}"


def trace_chain(design, chain, owner, errors):
    scan_in = design.scan_inputs.get(chain)
    expected_end = f"scan_out[{chain}]"
    record = {"chain": chain, "flops": [], "cells": 0, "inverted": False, "complete": False}
    if scan_in is None:
        errors.append(f"chain {chain}: no port scan_in[{chain}]")
        return record
    if chain not in design.scan_outputs:
        errors.append(f"chain {chain}: no port {expected_end}")
        return record

    found = design.successors(design.nets.find(scan_in), False, 0, set())
    last = scan_in
    while True:
        if not found:
            errors.append(f"chain {chain}: break after {last}, no scan data pin or scan output follows")
            return record
        if len(found) > 1:
            branches = ", ".join(describe(item) for item in found[:4])
            errors.append(f"chain {chain}: fork after {last} into {branches}")
            return record
        kind, name, inverted, cells = found[0]
        record["cells"] += cells
        if kind == "port":
            if name != expected_end:
                errors.append(f"chain {chain}: ends on {name} instead of {expected_end}")
                return record
            record["inverted"] = inverted
            record["complete"] = True
            return record
        if name in owner:
            if owner[name] == chain:
                errors.append(f"chain {chain}: loop back to flop {name} after {last}")
            else:
                errors.append(f"chain {chain}: joins chain {owner[name]} at flop {name}")
            return record
        owner[name] = chain
        record["flops"].append(name)
        last = f"flop {name}"
        found = design.flop_successors(name, inverted)


# Flops on no chain are grouped into stretches, each followed from a flop
# that no other stray flop feeds. What is left after that lies on closed
# loops.
def stray_groups(design, owner):
    stray = [name for name in design.flops if name not in owner]
    following = {}
    for name in stray:
        found = design.flop_successors(name, False)
        if len(found) == 1 and found[0][0] == "flop" and found[0][1] not in owner:
            following[name] = found[0][1]
    fed = set(following.values())
    heads = [name for name in stray if name not in fed]
    loops = [name for name in stray if name in fed]

    groups = []
    placed = set()
    for closed, starts in ((False, heads), (True, loops)):
        for start in starts:
            if start in placed:
                continue
            walk = [start]
            placed.add(start)
            while following.get(walk[-1]) is not None and following[walk[-1]] not in placed:
                walk.append(following[walk[-1]])
                placed.add(walk[-1])
            groups.append((walk, closed))
    return stray, groups


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rscp")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--table", help="chain table to write (TSV)")
    parser.add_argument("--plusargs", help="simulator plusargs of the traced lengths to write")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            module = Parser(tokenize(source.read())).parse_module(args.top)
    except (OSError, NetlistError, ValueError) as error:
        print(f"scan chains: cannot read {args.netlist}: {error}")
        return 1

    design = Design(module)
    errors = []
    owner = {}
    records = [trace_chain(design, chain, owner, errors) for chain in range(args.chains)]

    for chain in sorted(set(design.scan_inputs) | set(design.scan_outputs)):
        if chain >= args.chains:
            errors.append(f"chain {chain}: scan port beyond the {args.chains} chains")

    stray, groups = stray_groups(design, owner)
    if stray:
        errors.append(f"{len(stray)} of {len(design.flops)} scan flops are on no chain")
        for walk, closed in groups[:5]:
            shape = "closed loop" if closed else "open stretch"
            errors.append(f"  {shape} of {len(walk)} flops from {walk[0]}")

    print(f"{'chain':>5} {'flops':>6} {'cells':>6} {'polarity':>9}  first -> last")
    for record in records:
        flops = record["flops"]
        state = ("inverted" if record["inverted"] else "direct") if record["complete"] else "broken"
        ends = f"{flops[0]} -> {flops[-1]}" if flops else "-"
        print(f"{record['chain']:>5} {len(flops):>6} {record['cells']:>6} {state:>9}  {ends}")
    print(f"{sum(len(record['flops']) for record in records)} of {len(design.flops)} scan flops on chains")

    if args.table:
        with open(args.table, "w") as table:
            table.write("chain\tposition\tflop\n")
            for record in records:
                for position, flop in enumerate(record["flops"]):
                    table.write(f"{record['chain']}\t{position}\t{flop}\n")

    # Only whole chains get an expected length, so the simulation reports
    # a broken one as a chain without a length.
    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            for record in records:
                if record["complete"]:
                    plusargs.write(f"+expect_length{record['chain']}={len(record['flops'])}\n")
                    plusargs.write(f"+expect_inverted{record['chain']}={int(record['inverted'])}\n")

    for error in errors:
        print(f"Error: {error}")
    print(f"scan chains: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
