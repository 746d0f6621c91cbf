#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<directive>`[^\n]*)
""", re.VERBOSE | re.DOTALL)

# Cells that a chain may pass through
BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group()
        tokens.append(value)
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("the netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameterised instance of {cell} is not expected in a netlist")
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
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """A list of bit names, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"^\d*'", token) or token.isdigit():
            value = re.sub(r"^\d*'[sS]?[bB]", "", token)
            if not re.fullmatch(r"[01]+", value):
                raise NetlistError(f"constant {token} is not read")
            return [f"1'b{bit}" for bit in value]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{token}[{bit}]" for bit in bit_range(msb, lsb)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return whole(module, token)


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def whole(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
    return [name]


def cell_outputs(paths):
    """Output pins of every cell model, read from the kit's Verilog."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for line in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", match.group(3), re.M):
                names.update(name.strip() for name in line.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


class Aliases:
    """Nets joined by assign statements."""

    def __init__(self):
        self.parent = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first


class Level:
    def __init__(self, module, design):
        self.module = module
        self.design = design
        modules = design.modules
        outputs = design.outputs

        self.aliases = Aliases()
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for target, source in zip(left, right):
                self.aliases.join(target, source)

        # Driver of every net, with the bit of the driving pin
        self.drivers = {}
        self.scan_flops = []
        for cell, name, pins in module.instances:
            if cell in modules:
                output_pins = {pin for pin, kind in modules[cell].directions.items() if kind == "output"}
            elif cell in outputs:
                output_pins = outputs[cell]
            else:
                raise NetlistError(f"{module.name}: no model gives the pins of {cell} ({name})")
            if SCAN_FLOPS.match(cell):
                self.scan_flops.append(name)
            for pin, bits in pins.items():
                if pin not in output_pins:
                    continue
                width = len(bits)
                for position, bit in enumerate(bits):
                    self.drivers[self.aliases.find(bit)] = (cell, name, pins, pin, width - 1 - position)
        self.chains = {}

    def net(self, bit):
        return self.aliases.find(bit)

    def source(self, bit):
        """Follow buffers and inverters back from a net. Gives the net and the inversion."""
        invert = False
        for _ in range(1000):
            driver = self.drivers.get(self.net(bit))
            if driver is None or not (BUFFERS.match(driver[0]) or INVERTERS.match(driver[0])):
                return self.net(bit), invert
            if INVERTERS.match(driver[0]):
                invert = not invert
            bit = driver[2]["A"][0]
        raise NetlistError(f"{self.module.name}: buffer loop at {bit}")

    def trace(self, chain):
        """Length and inversion of one chain, and the flops on it in shift order."""
        if chain in self.chains:
            return self.chains[chain]
        name = self.module.name
        start = self.net(f"scan_in[{chain}]")
        enable = self.net("scan_en")
        bit = f"scan_out[{chain}]"
        length = 0
        invert = False
        flops = []
        seen = set()
        while self.net(bit) != start:
            net = self.net(bit)
            if net in seen:
                raise NetlistError(f"{name} chain {chain}: loop at {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                if net.startswith("scan_in["):
                    raise NetlistError(f"{name} chain {chain}: ends at {net} after {length} flops")
                raise NetlistError(f"{name} chain {chain}: net {net} has no driver, after {length} flops")
            cell, instance, pins, pin, position = driver

            # A chain runs from a flop's output to the next one's scan input, or through a block's chain
            for input_pin in ("A", "SCD", "SCE", "scan_in"):
                if input_pin in pins and not pins[input_pin]:
                    raise NetlistError(f"{name} chain {chain}: {instance} has its pin {input_pin} open, "
                                       f"after {length} flops")
            if BUFFERS.match(cell):
                bit = pins["A"][0]
            elif INVERTERS.match(cell):
                invert = not invert
                bit = pins["A"][0]
            elif SCAN_FLOPS.match(cell) and pin in ("Q", "Q_N"):
                scan_enable, enable_invert = self.source(pins["SCE"][0])
                if scan_enable != enable or enable_invert:
                    raise NetlistError(f"{name} chain {chain}: {instance} has its scan enable on {scan_enable}")
                if pin == "Q_N":
                    invert = not invert
                length += 1
                flops.append(instance)
                bit = pins["SCD"][0]
            elif cell in self.design.modules and pin == "scan_out":
                block = self.design.level(cell)
                inner_length, inner_invert, inner_flops = block.trace(position)
                length += inner_length
                invert ^= inner_invert
                flops.extend(f"{instance}/{flop}" for flop in inner_flops)
                inputs = pins["scan_in"]
                bit = inputs[len(inputs) - 1 - position]
            else:
                raise NetlistError(f"{name} chain {chain}: passes through {cell} {instance} pin {pin}, "
                                   f"after {length} flops")
        flops.reverse()
        self.chains[chain] = (length, invert, flops)
        return self.chains[chain]


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.levels = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self)
        return self.levels[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    parser.add_argument("--order", help="file that lists the flops of every chain in shift order")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        # NETLISTS
        modules = {}
        for path in options.netlists:
            with open(path) as handle:
                found = Parser(tokenize(handle.read())).modules()
            for name in found:
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
            modules.update(found)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlists)}")
        design = Design(modules, cell_outputs(options.cells))
        level = design.level(options.top)
        width = level.module.ranges.get("scan_out")
        if width is None or abs(width[0] - width[1]) + 1 != options.chains:
            raise NetlistError(f"{options.top} has scan_out {width}, expected {options.chains} chains")

        # CHAINS
        lines = [f"+chains={options.chains}"]
        order = []
        total = 0
        for chain in range(options.chains):
            length, invert, flops = level.trace(chain)
            total += length
            lines.append(f"+length{chain}={length} +invert{chain}={int(invert)}")
            order.extend(f"{chain} {flop}" for flop in flops)
            print(f"chain {chain}: {length} flops, {'inverting' if invert else 'non-inverting'}")

        # COVERAGE
        # Every scan flop of the level and of its blocks lies on exactly one chain
        counted = {}
        for entry in order:
            flop = entry.split(" ", 1)[1]
            counted[flop] = counted.get(flop, 0) + 1
        twice = [flop for flop, count in counted.items() if count > 1]
        if twice:
            raise NetlistError(f"{len(twice)} flops on more than one chain, first {twice[0]}")
        missing = []
        for name, block in design.levels.items():
            prefixes = [""] if name == options.top else sorted(
                f"{instance}/" for cell, instance, pins in level.module.instances if cell == name)
            for prefix in prefixes:
                missing.extend(prefix + flop for flop in block.scan_flops if prefix + flop not in counted)
        print(f"scan flops on the chains: {total}, on no chain: {len(missing)}")
        if missing:
            raise NetlistError(f"{len(missing)} scan flops lie on no chain, first {missing[0]}")
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if options.order:
        with open(options.order, "w") as handle:
            handle.write("\n".join(order) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
