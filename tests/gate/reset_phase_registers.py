#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
REGISTERS = re.compile(r"^sg13g2_s?df\w+$")
LATCHES = re.compile(r"^sg13g2_dl[hl]\w*$")
GATES = re.compile(r"^sg13g2_\w*lgcp_\d+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def connection(names, pin):
    # The first name is bit 0, so the concatenation runs from the last name down
    items = [f"{name} .{pin}" if name.startswith("\\") else f"{name}.{pin}" for name in reversed(names)]
    return "{\n      " + ",\n      ".join(items) + "\n    }"


def write_bind(args):
    text = Path(args.netlist).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["fw_slice"]:
        sys.exit(f"{args.netlist}: modules {modules}, expected fw_slice alone")
    registers = []
    gates = []
    for cell, name in INSTANCE.findall(text):
        if LATCHES.match(cell):
            sys.exit(f"{args.netlist}: latch {name} ({cell}) is neither a register nor a clock gate here")
        if REGISTERS.match(cell):
            registers.append(name)
        elif GATES.match(cell):
            gates.append(name)
    if not registers or not gates:
        sys.exit(f"{args.netlist}: {len(registers)} registers and {len(gates)} clock gates found")

    bind = f"""bind `RESET_PHASE_SLICE reset_phase_check #(
  .REGISTERS ({len(registers)}),
  .GATES     ({len(gates)})
) u_reset_phase_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .registers ({connection(registers, "Q")}),
  .gates     ({connection(gates, "GCLK")})
);
"""
    Path(args.bind).write_text(bind)
    Path(args.registers).write_text("".join(plain(name) + "\n" for name in registers))
    Path(args.gates).write_text("".join(plain(name) + "\n" for name in gates))
    print(f"{args.netlist}: {len(registers)} registers, {len(gates)} clock gates")


def read_dump(path, count):
    values = Path(path).read_text().split()
    if len(values) != count or any(value not in ("0", "1", "x") for value in values):
        sys.exit(f"{path}: {len(values)} values of 0, 1 or x, expected {count}")
    return values


# A register is checked where it ends at a known value with the reset held from an unknown start and
# unknown inputs. A random start with random inputs must give the same value. A register that is known
# with the reset released too is a constant, such as a spare flop with its data tied low.
def write_expected(args):
    names = Path(args.registers).read_text().split()
    held = read_dump(args.held, len(names))
    random = read_dump(args.random, len(names))
    released = read_dump(args.released, len(names))
    disagree = [name for name, a, b in zip(names, held, random) if a != "x" and a != b]
    for name in disagree[:10]:
        print(f"{name}: known with the reset held from an unknown start, but not the same from a random start")
    if disagree:
        sys.exit(f"{len(disagree)} registers disagree between the two reference runs")

    reset = sum(1 for a, c in zip(held, released) if a != "x" and c == "x")
    constant = sum(1 for a, c in zip(held, released) if a != "x" and c != "x")
    Path(args.expected).write_text("".join(value + "\n" for value in held))
    print(f"reference: {reset} registers with a reset, {constant} constant, "
          f"{len(names) - reset - constant} without a reset, of {len(names)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bind = commands.add_parser("bind")
    bind.add_argument("netlist")
    bind.add_argument("bind")
    bind.add_argument("registers")
    bind.add_argument("gates")
    expected = commands.add_parser("expected")
    expected.add_argument("registers")
    expected.add_argument("held")
    expected.add_argument("random")
    expected.add_argument("released")
    expected.add_argument("expected")
    args = parser.parse_args()
    if args.command == "bind":
        write_bind(args)
    else:
        write_expected(args)


if __name__ == "__main__":
    main()
