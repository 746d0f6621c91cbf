#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A netlist of the checker's gate cells in which every library clock gate becomes its enable: each flop
# on a gated clock moves to the gate's clock and takes a hold multiplexer on the gate's enable. The test
# enable must be held at 0 in the job, since the multiplexer reads the functional enable alone.
#
# An enable that is an OR with the inverse of the flop's own clear (a gate opened through reset) loses
# that term, since a flop ignores its data while it is cleared. This holds only where the job takes the
# edge at which the clear ends as settled (race: hold), which the removal check makes true on silicon.
GATE_CELL = "sg13g2_slgcp_1"
CELL = re.compile(r"^\s*(\\?\$?\w+)\s+(\S+)\s*(?:/\*.*?\*/)?\s*\((.*?)\);\n", re.M | re.S)


def pins(body):
    return {name: net.strip() for name, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body)}


# An escaped name ends at white space
def net(name):
    return name + " " if name.startswith("\\") else name


def pin_pattern(pin, name):
    return re.compile(r"\." + pin + r"\(\s*" + re.escape(name) + r"\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equiv_ungate.py NETLIST OUTPUT")
    text = Path(sys.argv[1]).read_text()

    gates = {}
    pattern = re.compile(r"^\s*" + GATE_CELL + r"\s+(\S+)\s*\((.*?)\);\n", re.M | re.S)
    for match in pattern.finditer(text):
        found = pins(match.group(2))
        gates[found["GCLK"]] = (found["CLK"], found["GATE"])
    if not gates:
        sys.exit(f"no {GATE_CELL} in {sys.argv[1]}")
    text = pattern.sub("", text)

    drivers = {}
    for cell, _, body in CELL.findall(text):
        found = pins(body)
        if "Y" in found:
            drivers[found["Y"]] = (cell, found)

    def functional(enable, clear):
        cell, found = drivers.get(enable, (None, {}))
        if cell != "\\$_OR_" or clear is None:
            return enable
        for term, other in (("A", "B"), ("B", "A")):
            inverter = drivers.get(found[term], (None, {}))
            if inverter[0] == "\\$_NOT_" and inverter[1]["A"] == clear:
                return found[other]
        return enable

    moved = 0
    opened = 0
    wires = []
    added = []

    def ungate(match):
        nonlocal moved, opened
        cell, name, body = match.group(1), match.group(2), match.group(3)
        found = pins(body)
        if found.get("C") not in gates:
            return match.group(0)
        clock, enable = gates[found["C"]]
        plain = functional(enable, found.get("R"))
        if plain != enable:
            opened += 1
            enable = plain
        if clock in gates:
            sys.exit(f"{name}: a gate behind a gate is not handled")
        moved += 1
        hold = f"ungate_hold_{moved}"
        wires.append(f"  wire {hold};\n")
        added.append(f"  \\$_MUX_ ungate_mux_{moved} (.A({net(found['Q'])}), .B({net(found['D'])}), .S({net(enable)}), "
                     f".Y({hold}));\n")
        body = pin_pattern("C", found["C"]).sub(lambda _: f".C({net(clock)})", body)
        body = pin_pattern("D", found["D"]).sub(lambda _: f".D({hold})", body)
        return f"  {cell} {name} ({body});\n"

    text = re.sub(r"^\s*(\\\$_DFF\w*_)\s+(\S+)\s*(?:/\*.*?\*/)?\s*\((.*?)\);\n", ungate, text, flags=re.M | re.S)
    head, tail = text.rsplit("\nendmodule", 1)
    text = head + "\n" + "".join(added) + "endmodule" + tail
    start = text.index(");\n", text.index("\nmodule ")) + 3
    text = text[:start] + "".join(wires) + text[start:]
    Path(sys.argv[2]).write_text(text)
    print(f"{len(gates)} clock gates taken out, {moved} flops moved to their enables, {opened} of them without the reset term")


main()
