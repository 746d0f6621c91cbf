#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Unmeasured(Exception):
    pass


# LIBERTY
# Only the cells' pins, functions, clock attributes, sequential groups and the first delay of each
# arc are kept. A test_cell group repeats the cell's pins and is skipped whole.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin name: direction
        self.functions = {}     # output pin: function
        self.clock_pins = set()
        self.buses = {}         # bus name: bit names, most significant first
        self.sequential = False
        self.clock_gate = False
        self.gate_clock_pins = set()
        self.memory = {}          # (memory_read or memory_write, bus): attributes
        self.first_delay = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def memory_clocks(self):
        # The pins that clock a write to the port that is also read, which leaves out a BIST port
        read = {attributes.get("address") for (group, _), attributes in self.memory.items() if group == "memory_read"}
        return {attributes.get("clocked_on") for (group, _), attributes in self.memory.items()
                if group == "memory_write" and attributes.get("address") in read} & self.clock_pins

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def strip(value):
    return value[1:-1] if value.startswith('"') else value


def read_liberty(path, cells):
    try:
        text = Path(path).read_text()
    except FileNotFoundError:
        raise Unmeasured(f"no Liberty file at {path}")
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if not t.startswith(("/*", "//")) and t != "\\\n"]
    types = {}
    stack = []              # (group, name) of the open groups
    cell = None
    skip_depth = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            group, name = stack.pop()
            if skip_depth is not None and len(stack) < skip_depth:
                skip_depth = None
            if group == "cell":
                cell = None
            position += 1
            continue
        if position + 1 >= count:
            raise Unmeasured(f"{path}: ends inside a statement")
        following = tokens[position + 1]
        # A simple attribute's value is one token, and some libraries leave out the semicolon
        if following == ":":
            if skip_depth is None:
                simple_attribute(stack, cell, token, strip(tokens[position + 2]), types)
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
            continue
        if following != "(":
            raise Unmeasured(f"{path}: unparsed statement at {token!r} {following!r}")
        end = position + 2
        while end < count and tokens[end] != ")":
            end += 1
        arguments = [strip(t) for t in tokens[position + 2:end] if t != ","]
        after = tokens[end + 1] if end + 1 < count else ";"
        if after == "{":
            name = arguments[0] if arguments else ""
            stack.append((token, name))
            if skip_depth is None:
                if token == "test_cell":
                    skip_depth = len(stack)
                elif token == "cell":
                    cell = cells.setdefault(name, LibertyCell(name))
                elif cell is not None and token in ("ff", "latch", "statetable", "memory"):
                    cell.sequential = True
                elif cell is not None and token == "bus":
                    cell.pins.setdefault(name, None)
                elif cell is not None and token == "pin" and stack[-2][0] == "cell":
                    cell.pins.setdefault(name, None)
                elif cell is not None and token == "cell_rise" and cell.first_delay is None:
                    first = first_value(tokens, end + 2)
                    if first is not None:
                        cell.first_delay = first
            position = end + 2
        else:
            position = end + 2 if after == ";" else end + 1
    if stack:
        raise Unmeasured(f"{path}: {len(stack)} groups left open")
    return types


def first_value(tokens, position):
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "{":
            depth += 1
        elif token == "}":
            if depth == 0:
                return None
            depth -= 1
        elif token == "values" and tokens[position + 1] == "(":
            try:
                return float(strip(tokens[position + 2]).replace("\\", "").split(",")[0])
            except ValueError:
                return None
        position += 1
    return None


def simple_attribute(stack, cell, key, value, types):
    if not stack:
        return
    group, name = stack[-1]
    if group == "type":
        types.setdefault(name, {})[key] = value
        return
    if cell is None:
        return
    if group in ("memory_read", "memory_write") and len(stack) >= 2:
        cell.memory.setdefault((group, stack[-2][1]), {})[key] = value.strip()
        return
    if group == "cell":
        if key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        return
    pin_group = group in ("pin", "bus")
    if not pin_group:
        return
    pin = name
    inside_bus = len(stack) >= 2 and stack[-2][0] == "bus"
    if inside_bus:
        pin = stack[-2][1]
    if key == "direction":
        cell.pins[pin] = value
    elif key == "function":
        cell.functions[pin] = value
    elif key == "clock" and value.lower() == "true":
        cell.clock_pins.add(pin)
    elif key == "clock_gate_clock_pin" and value.lower() == "true":
        cell.gate_clock_pins.add(pin)
    elif key == "bus_type" and group == "bus":
        cell.buses[pin] = value


def resolve_buses(cells, types):
    for cell in cells.values():
        for bus, type_name in list(cell.buses.items()):
            if isinstance(type_name, list):
                continue
            kind = types.get(type_name)
            if kind is None:
                raise Unmeasured(f"cell {cell.name}: bus {bus} has the unknown type {type_name}")
            start, stop = int(kind["bit_from"]), int(kind["bit_to"])
            step = -1 if start >= stop else 1
            cell.buses[bus] = [f"{bus}[{i}]" for i in range(start, stop + step, step)]


def read_libraries(paths):
    cells = {}
    types = {}
    for path in paths:
        types.update(read_liberty(path, cells))
    resolve_buses(cells, types)
    return cells


# CELL FUNCTIONS
def normal(function):
    return re.sub(r"[\s()]", "", function)


def kind_of(cell):
    inputs, outputs = cell.inputs(), cell.outputs()
    if cell.clock_gate:
        return "clock gate"
    if cell.sequential:
        return "sequential"
    if len(inputs) == 1 and len(outputs) == 1:
        function = normal(cell.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


def delay_cells(cells):
    # A buffer is a delay cell when its fastest arc is at least twice as slow as the fastest buffer's
    delays = [c.first_delay for c in cells.values() if kind_of(c) == "buffer" and c.first_delay]
    if not delays:
        return set()
    fastest = min(delays)
    return {c.name for c in cells.values() if kind_of(c) == "buffer" and c.first_delay and c.first_delay >= 2 * fastest}


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+\s|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[^\s\w]", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}             # port name: direction
        self.instances = {}         # instance: cell
        self.connections = {}       # instance: {pin: net}
        self.aliases = {}           # inner net: port that an assign joins to it


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except FileNotFoundError:
        raise Unmeasured(f"no netlist at {path}")
    tokens = [t for t in VERILOG_TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0
    count = len(tokens)
    while position < count and tokens[position] != "module":
        position += 1
    if position == count:
        raise Unmeasured(f"{path}: no module")
    netlist.module = clean(tokens[position + 1])
    while position < count and tokens[position] != ";":
        position += 1
    position += 1
    while position < count:
        token = tokens[position]
        if token == "endmodule":
            for pins in netlist.connections.values():
                for pin, nets in pins.items():
                    pins[pin] = [netlist.aliases.get(net, net) for net in nets]
            return netlist
        end = position
        while end < count and tokens[end] != ";":
            end += 1
        statement = tokens[position:end]
        position = end + 1
        if token in ("input", "output", "inout"):
            for name in bus_names(statement[1:]):
                netlist.ports[name] = token
            continue
        if token in ("wire", "supply0", "supply1", "tri"):
            continue
        if token == "assign":
            # A port joined to an inner net: the inner net takes the port's name
            if len(statement) != 4 or statement[2] != "=":
                raise Unmeasured(f"{path}: unparsed assign {' '.join(statement[:6])}")
            netlist.aliases[clean(statement[3])] = clean(statement[1])
            continue
        if len(statement) < 4 or statement[2] != "(":
            raise Unmeasured(f"{path}: unparsed statement {' '.join(statement[:6])}")
        cell, instance = clean(statement[0]), clean(statement[1])
        netlist.instances[instance] = cell
        netlist.connections[instance] = read_pins(path, instance, statement[3:-1])
    raise Unmeasured(f"{path}: no endmodule")


def bus_names(tokens):
    names = []
    high = low = None
    text = " ".join(tokens)
    match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)", text)
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        text = match.group(3)
    for name in text.split(","):
        name = clean(name)
        if not name:
            continue
        if high is None:
            names.append(name)
        else:
            step = -1 if high >= low else 1
            names += [f"{name}[{i}]" for i in range(high, low + step, step)]
    return names


def read_pins(path, instance, tokens):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise Unmeasured(f"{path}: unparsed connection of {instance} at {' '.join(tokens[position:position + 4])}")
        pin = clean(tokens[position + 1])
        depth = 1
        end = position + 3
        while depth:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
            end += 1
        inside = [t for t in tokens[position + 3:end - 1] if t not in ("{", "}")]
        nets = [clean(t) for t in inside if t != ","]
        pins[pin] = nets
        position = end
    return pins


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.delays = delay_cells(cells)
        self.drivers = {}                    # net: (instance, pin), or (None, port)
        self.loads = defaultdict(list)       # net: [(instance, pin)]
        self.pin_nets = {}                   # instance: {pin: net}
        missing = sorted({cell for cell in netlist.instances.values() if cell not in cells})
        if missing:
            raise Unmeasured(f"the Liberty lacks {len(missing)} cells of the netlist: {', '.join(missing[:8])}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            elif direction == "output":
                self.loads[port].append((None, port))
        for instance, pins in netlist.connections.items():
            cell = cells[netlist.instances[instance]]
            nets = {}
            for pin, connected in pins.items():
                bits = cell.buses.get(pin)
                if bits is None:
                    if len(connected) != 1:
                        raise Unmeasured(f"{instance}: {len(connected)} nets on the scalar pin {pin}")
                    bits = [pin]
                elif len(bits) != len(connected):
                    raise Unmeasured(f"{instance}: {len(connected)} nets on the {len(bits)}-bit bus {pin}")
                direction = cell.pins.get(pin)
                if direction is None:
                    raise Unmeasured(f"{instance}: the Liberty cell {cell.name} has no pin {pin}")
                for bit, net in zip(bits, connected):
                    if not net:
                        continue
                    nets[bit] = net
                    if direction == "output":
                        if net in self.drivers and self.drivers[net] != (instance, bit):
                            raise Unmeasured(f"net {net} has two drivers, {self.drivers[net]} and {instance}/{bit}")
                        self.drivers[net] = (instance, bit)
                    else:
                        self.loads[net].append((instance, bit))
            self.pin_nets[instance] = nets

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance]]

    def kind(self, instance):
        cell = self.cell(instance)
        if cell.name in self.delays:
            return "delay cell"
        return kind_of(cell)

    def clock_tree(self):
        # Cells in the fan-in of a clock pin, through buffers, inverters and clock gates
        tree = set()
        pending = []
        for instance in self.netlist.instances:
            cell = self.cell(instance)
            for pin in cell.clock_pins | cell.gate_clock_pins:
                bits = cell.buses.get(pin, [pin])
                pending += [self.pin_nets[instance][bit] for bit in bits if bit in self.pin_nets[instance]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver, pin = self.drivers.get(net, (None, None))
            if driver is None or driver in tree:
                continue
            cell = self.cell(driver)
            kind = self.kind(driver)
            if kind in ("buffer", "inverter", "delay cell"):
                tree.add(driver)
                pending.append(self.pin_nets[driver][cell.inputs()[0]])
            elif kind == "clock gate":
                tree.add(driver)
                for clock in cell.gate_clock_pins or cell.clock_pins:
                    pending.append(self.pin_nets[driver][clock])
        return tree

    def inverter_pairs(self):
        pairs = []
        used = set()
        for first in self.netlist.instances:
            if first in used or self.kind(first) != "inverter":
                continue
            net = self.pin_nets[first].get(self.cell(first).outputs()[0])
            loads = self.loads.get(net, [])
            if len(loads) != 1 or loads[0][0] is None:
                continue
            second = loads[0][0]
            if second in used or second == first or self.kind(second) != "inverter":
                continue
            pairs.append((first, second))
            used.update((first, second))
        return pairs


# ORIGINS
# By the names that the flow's scripts and the repair give the cells they insert
ORIGINS = [
    ("spares", re.compile(r"^spare_")),
    ("crosstalk", re.compile(r"^xtalk_")),
    ("ports", re.compile(r"^(input\d+|output\d+|port_buffer\d*)$")),
    ("macro pins", re.compile(r"^(macro_hold|block_buffer)\d*$")),
    ("crossings", re.compile(r"^crossing_")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer|split|fanout|load_slew|wire|max_length|max_cap|remap|clone)\d+$")),
    ("reset tree", re.compile(r"^reset_tree_")),
    ("region feeds", re.compile(r"_feed$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv)_")),
]
ORIGIN_ORDER = [name for name, _ in ORIGINS[:-1]] + ["clock tree", "synthesis and other"]


def origin(instance, tree):
    base = instance.rsplit("/", 1)[-1]
    if base.startswith("spare_"):
        return "spares"
    if instance in tree:
        return "clock tree"
    for name, pattern in ORIGINS:
        if pattern.search(base):
            return name
    return "synthesis and other"


# COUNT
def count(design):
    tree = design.clock_tree()
    table = defaultdict(Counter)
    pairs = design.inverter_pairs()
    for instance in design.netlist.instances:
        kind = design.kind(instance)
        if kind in ("buffer", "delay cell"):
            table[origin(instance, tree)][kind] += 1
    for first, second in pairs:
        table[origin(first, tree)]["inverter pair"] += 1
    return table, tree, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bar", type=int, help="most buffers outside the clock tree, spares and ports")
    parser.add_argument("--list", help="file for every counted cell and its origin")
    args = parser.parse_args()

    try:
        cells = read_libraries(args.liberty)
        design = Design(read_netlist(args.netlist), cells)
        table, tree, pairs = count(design)
    except Unmeasured as error:
        print(f"FAIL  {error}")
        return 1

    print(f"netlist {args.netlist}, module {design.netlist.module}, {len(design.netlist.instances)} instances")
    print(f"clock tree: {len(tree)} cells in the fan-in of the clock pins")
    print(f"delay cells by their Liberty delay: {', '.join(sorted(design.delays)) or 'none'}")
    print()
    print(f"{'origin':<22} {'buffers':>8} {'delay':>8} {'inverter':>9} {'total':>8}")
    print(f"{'':<22} {'':>8} {'cells':>8} {'pairs':>9} {'':>8}")
    totals = Counter()
    for name in ORIGIN_ORDER:
        row = table.get(name, Counter())
        total = row["buffer"] + row["delay cell"] + row["inverter pair"]
        totals.update(row)
        print(f"{name:<22} {row['buffer']:>8} {row['delay cell']:>8} {row['inverter pair']:>9} {total:>8}")
    grand = totals["buffer"] + totals["delay cell"] + totals["inverter pair"]
    print(f"{'all':<22} {totals['buffer']:>8} {totals['delay cell']:>8} {totals['inverter pair']:>9} {grand:>8}")
    print()

    if args.list:
        with open(args.list, "w") as listing:
            for instance in design.netlist.instances:
                kind = design.kind(instance)
                if kind in ("buffer", "delay cell"):
                    print(f"{instance}\t{design.netlist.instances[instance]}\t{kind}\t{origin(instance, tree)}", file=listing)
            for first, second in pairs:
                print(f"{first}+{second}\tinverter pair\tinverter pair\t{origin(first, tree)}", file=listing)

    excluded = ("clock tree", "spares", "ports", "crosstalk")
    figure = sum(sum(table[name].values()) for name in table if name not in excluded)
    line = f"buffers outside the clock tree, the spares and the port buffers: {figure}"
    if args.bar is None:
        print(f"INFO  {line}, no bar given")
        return 0
    if figure > args.bar:
        print(f"FAIL  {line} (at most {args.bar})")
        return 1
    print(f"PASS  {line} (at most {args.bar})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
