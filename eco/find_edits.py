#!/usr/bin/env python3

import argparse
import math
import re
import sys

# STATE CODES
SYN_SENT, SYN_RCVD, UDP_NEW = 0, 1, 6
LONG_1_1 = tuple(int(state not in (SYN_SENT, UDP_NEW)) for state in range(8))
LONG_1_2 = tuple(int(state not in (SYN_SENT, SYN_RCVD, UDP_NEW)) for state in range(8))
STATE_0 = tuple(state & 1 for state in range(8))
STATE_2 = tuple(state >> 2 & 1 for state in range(8))
XNOR_1_2 = tuple(int((state >> 1 & 1) == (state >> 2 & 1)) for state in range(8))


# LIBERTY
def read_liberty(path):
    cells = {}
    cell = pin = None
    text = open(path).read()
    pattern = r'cell\s*\(\s*"?(\w+)"?\s*\)|pin\s*\(\s*"?(\w+)"?\s*\)|direction\s*:\s*"?(\w+)"?|function\s*:\s*"([^"]*)"'
    for match in re.finditer(pattern, text):
        if match.group(1):
            cell = match.group(1)
            cells[cell] = {"direction": {}, "function": {}}
        elif match.group(2):
            pin = match.group(2)
        elif match.group(3) and cell:
            cells[cell]["direction"][pin] = match.group(3)
        elif match.group(4) is not None and cell:
            cells[cell]["function"][pin] = match.group(4)
    return cells


def python_expression(function):
    for old, new in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or "), ("^", " != ")):
        function = function.replace(old, new)
    return function


# NETLIST
class Netlist:
    def __init__(self, verilog, liberty):
        self.cells = liberty
        self.instances = {}
        text = open(verilog).read()
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|fw_slice)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.']+)?\s*\)", body):
                if pin.group(2):
                    pins[pin.group(1)] = plain(pin.group(2))
            self.instances[plain(name)] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            directions = self.cells.get(master, {"direction": {}})["direction"]
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def combinational(self, name):
        master = self.instances[name][0]
        return master in self.cells and not re.match(r"sg13g2_(s?df|dl|tie)", master)

    def function(self, name, pin):
        master, pins = self.instances[name]
        return self.cells[master]["function"].get(pin)

    def value(self, net, inputs):
        if net in inputs:
            return inputs[net]
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if master.startswith("sg13g2_tie"):
            return int(master == "sg13g2_tiehi")
        if not self.combinational(name):
            raise KeyError(net)
        function = self.function(name, pin)
        pins = self.instances[name][1]
        values = {input_pin: self.value(pins[input_pin], inputs) for input_pin in re.findall(r"[A-Za-z_]\w*", function)}
        return int(bool(eval(python_expression(function), {}, values)))

    def table(self, net, bits):
        """Truth table of a net over the given nets, or None if it depends on others."""
        rows = []
        for code in range(1 << len(bits)):
            inputs = {bit: code >> index & 1 for index, bit in enumerate(bits)}
            try:
                rows.append(self.value(net, inputs))
            except KeyError:
                return None
        return tuple(rows)

    def connect(self, instance, pin, net):
        master, pins = self.instances[instance]
        old = pins.get(pin)
        if self.cells[master]["direction"][pin] == "output":
            self.driver.pop(old, None)
            self.driver[net] = (instance, pin)
        else:
            if old is not None:
                self.loads[old].remove((instance, pin))
            self.loads.setdefault(net, []).append((instance, pin))
        pins[pin] = net

    def fanout(self, nets, depth):
        found = set(nets)
        frontier = list(nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                for name, _ in self.loads.get(net, []):
                    if not self.combinational(name):
                        continue
                    master, pins = self.instances[name]
                    for pin, direction in self.cells[master]["direction"].items():
                        if direction == "output" and pins.get(pin) and pins[pin] not in found:
                            found.add(pins[pin])
                            following.append(pins[pin])
            frontier = following
        return found


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# PLACEMENT
def read_locations(def_path):
    locations = {}
    units = 1000
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


# SPARES
class Spares:
    def __init__(self, netlist, locations):
        self.free = {}
        for name, (master, pins) in netlist.instances.items():
            match = re.match(r"spare_(\w+?)_(\d+)_(\w+?)_(\d+)$", name)
            if match:
                self.free.setdefault(match.group(3), []).append(name)
        self.netlist = netlist
        self.locations = locations

    def take(self, kind, near):
        """The free spare of this kind closest to a cell."""
        return self.assign([(kind, near)])[0]

    def assign(self, requests):
        """Spares for (kind, cell) requests, at the least sum of squared distances, so that no wire is far longer
        than the others."""
        chosen = {}
        for kind in sorted({kind for kind, _ in requests}):
            indices = [index for index, request in enumerate(requests) if request[0] == kind]
            free = sorted(self.free[kind])
            cost = [[math.dist(self.locations[requests[index][1]], self.locations[spare]) ** 2 for spare in free]
                    for index in indices]
            for row, column in enumerate(assignment(cost)):
                chosen[indices[row]] = (free[column], math.sqrt(cost[row][column]))
                self.free[kind].remove(free[column])
        return [chosen[index] for index in range(len(requests))]


def assignment(cost):
    """Rows to distinct columns at the least total cost (Hungarian method, no more rows than columns)."""
    rows, columns = len(cost), len(cost[0])
    row_potential = [0.0] * (rows + 1)
    column_potential = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = math.inf
            next_column = 0
            for other in range(1, columns + 1):
                if not used[other]:
                    reduced = cost[current - 1][other - 1] - row_potential[current] - column_potential[other]
                    if reduced < least[other]:
                        least[other] = reduced
                        way[other] = column
                    if least[other] < delta:
                        delta = least[other]
                        next_column = other
            for other in range(columns + 1):
                if used[other]:
                    row_potential[match[other]] += delta
                    column_potential[other] -= delta
                else:
                    least[other] -= delta
            column = next_column
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    result = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


# EDITS
class Edits:
    def __init__(self, netlist):
        self.netlist = netlist
        self.lines = []
        self.records = []

    def section(self, title, comment):
        self.lines += ["", f"# {title.upper()}", f"# {comment}"]

    def connect(self, instance, pin, net):
        self.lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        self.netlist.connect(instance, pin, net)


def find_select(netlist, title, state_bits):
    """The first gate of one copy's long select: a NAND2 of not state[0] and the xnor of state[2:1]."""
    gates = []
    for net in sorted(netlist.fanout(state_bits, 4) - set(state_bits)):
        if net not in netlist.driver or netlist.table(net, state_bits) != LONG_1_1:
            continue
        name, _ = netlist.driver[net]
        if re.match(r"sg13g2_nand2b?_\d$", netlist.instances[name][0]):
            gates.append((name, net))
    if len(gates) != 1:
        sys.exit(f"{title}: expected one NAND2 computing the long select, found {len(gates)}")
    gate, select = gates[0]
    master, pins = netlist.instances[gate]
    not_state_0 = tuple(1 - value for value in STATE_0)
    if master.startswith("sg13g2_nand2b"):
        state_pin, state_table, kind = "A_N", STATE_0, "mux2"
        xnor_pins = ["B"]
    else:
        state_pin = next((pin for pin in ("A", "B") if netlist.table(pins[pin], state_bits) == not_state_0), None)
        state_table, kind = not_state_0, "nand2"
        xnor_pins = [pin for pin in ("A", "B") if pin != state_pin]
    if state_pin is None or netlist.table(pins[state_pin], state_bits) != state_table \
            or netlist.table(pins[xnor_pins[0]], state_bits) != XNOR_1_2:
        sys.exit(f"{title}: {gate} does not read state[0] and the xnor of state[2:1]")
    return {"title": title, "bits": state_bits, "gate": gate, "master": master, "select": select, "pin": state_pin,
            "old": pins[state_pin], "xnor": pins[xnor_pins[0]], "kind": kind}


def input_with(netlist, net, state_bits, wanted, depth=2):
    """The net itself or a net among the inputs of the gates behind it that carries the wanted state function."""
    if netlist.table(net, state_bits) == wanted:
        return net
    if depth == 0 or net not in netlist.driver or not netlist.combinational(netlist.driver[net][0]):
        return None
    for input_net in netlist.instances[netlist.driver[net][0]][1].values():
        found = input_with(netlist, input_net, state_bits, wanted, depth - 1)
        if found:
            return found
    return None


def edit_select(netlist, edits, copy, spare, distance):
    """Give SYN_RCVD the short timeout in one copy by changing one input of the long select's first gate."""
    title, bits, gate, master, pin = copy["title"], copy["bits"], copy["gate"], copy["master"], copy["pin"]
    state_0 = input_with(netlist, copy["old"], bits, STATE_0)
    state_2 = input_with(netlist, copy["xnor"], bits, STATE_2)
    if state_0 is None or state_2 is None:
        sys.exit(f"{title}: no state[0] or state[2] net beside {gate}")
    if copy["kind"] == "mux2":
        # Y = !(!A_N & B): A_N becomes state[0] and state[2], the mux's A0 staying on its tie
        new_net = f"eco_{spare}_X"
        edits.section(title, f"{gate} ({master}) starts the long select. Its input A_N moves from state[0] to "
                      f"state[0] and state[2], from mux2 spare {spare} ({distance:.0f} um away).")
        edits.connect(spare, "S", state_0)
        edits.connect(spare, "A1", state_2)
        edits.connect(spare, "X", new_net)
    else:
        # Y = !(A & B): the input with not state[0] becomes not (state[0] and state[2])
        new_net = f"eco_{spare}_Y"
        edits.section(title, f"{gate} ({master}) starts the long select. Its input {pin} moves from not state[0] "
                      f"to not (state[0] and state[2]), from nand2 spare {spare} ({distance:.0f} um away).")
        edits.connect(spare, "A", state_0)
        edits.connect(spare, "B", state_2)
        edits.connect(spare, "Y", new_net)
    edits.connect(gate, pin, new_net)

    # The edited gate must now give the release 1.2 select
    result = netlist.table(copy["select"], bits)
    if result != LONG_1_2:
        sys.exit(f"{title}: the edited select gives {result}, expected {LONG_1_2}")
    edits.records.append((title, gate, master, pin, copy["old"], spare, f"{distance:.0f}", copy["select"]))


def config_copy(netlist, spares, edits):
    """A config frame is honoured only untagged: the length register's D input is gated by not tag0."""
    length_flop = flop_with_output(netlist, "u_parser.config_len_q")
    untagged_flop = flop_with_output(netlist, "u_parser.at_q[0]")
    length = netlist.instances[length_flop][1]["D"]
    untagged = netlist.instances[untagged_flop][1]["D"]
    spare, distance = spares.take("mux2", length_flop)
    new_net = f"eco_{spare}_X"
    edits.section("Config length test", f"The D input of {length_flop} becomes the length test and not tag0 (the D "
                  f"input of {untagged_flop}), from mux2 spare {spare} ({distance:.0f} um away).")
    edits.connect(spare, "S", untagged)
    edits.connect(spare, "A1", length)
    edits.connect(spare, "X", new_net)
    edits.connect(length_flop, "D", new_net)
    edits.records.append(("Config length test", length_flop, netlist.instances[length_flop][0], "D", length, spare,
                          f"{distance:.0f}", length))


def flop_with_output(netlist, net):
    name, pin = netlist.driver[net]
    if pin != "Q":
        sys.exit(f"{net} is not a flop output")
    return name


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["fw_slice", "fw_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_liberty(args.liberty))
    spares = Spares(netlist, read_locations(args.def_path))
    edits = Edits(netlist)

    if args.level == "fw_top":
        copies = []
        for way in range(4):
            for source, register in (("memory row", "state_word_q"), ("newer write", "newer_entry"),
                                     ("older write", "older_entry")):
                bits = [f"u_way{way}/{register}[{bit}]" for bit in (11, 12, 13)]
                copies.append(find_select(netlist, f"Way {way}, {source}", bits))
        for slot in range(8):
            bits = [f"u_stash.slot_state[{slot}][{bit}]" for bit in range(3)]
            copies.append(find_select(netlist, f"Stash slot {slot}", bits))
        chosen = spares.assign([(copy["kind"], copy["gate"]) for copy in copies])
        for copy, (spare, distance) in zip(copies, chosen):
            edit_select(netlist, edits, copy, spare, distance)
    else:
        config_copy(netlist, spares, edits)

    with open(args.out, "w") as out:
        out.write(f"# Written by eco/find_edits.py from the release 1.1 final netlist of {args.level}\n")
        out.write("\n".join(edits.lines).lstrip("\n") + "\n")
    with open(args.table, "w") as table:
        table.write("copy,gate,cell,pin,old net,spare,distance um,output net\n")
        for record in edits.records:
            table.write(",".join(f'"{field}"' if "," in field else field for field in record) + "\n")
    print(f"{len(edits.records)} copies edited, {sum(1 for line in edits.lines if line.startswith('eco_connect'))} "
          f"connections")


if __name__ == "__main__":
    main()
