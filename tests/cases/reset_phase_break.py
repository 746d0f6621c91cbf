#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from sim_drop_reset import drop_netlist


def sdf_name(name):
    return re.sub(r"([.\[\]$])", r"\\\1", name)


# One edge of the one wire into the pin is delayed by the given time, and the other edge keeps its
# delay
def late_edge(source, output, instance, pin, edge, delay):
    text = Path(source).read_text()
    target = re.escape(f"{sdf_name(instance)}.{pin}")
    row = re.compile(r"^(\s*\(INTERCONNECT\s+\S+\s+" + target + r"\s+)(\([^()]*\))\s*(\([^()]*\))?(\))[ \t]*$", re.M)
    found = list(row.finditer(text))
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} wires into {instance}/{pin}, expected one")
    match = found[0]
    rise = match.group(2)
    fall = match.group(3) or match.group(2)
    if edge == "rise":
        rise = f"({delay}::{delay})"
    else:
        fall = f"({delay}::{delay})"
    changed = f"{match.group(1)}{rise} {fall}{match.group(4)}"
    Path(output).write_text(text[:match.start()] + changed + text[match.end():])
    print(f"{instance}/{pin}: rise {rise}, fall {fall}")


# The pin is tied to an unknown level
def unknown_pin(source, output, instance, pin):
    text = Path(source).read_text()
    cell = re.compile(r"^(\s*sg13g2_\w+\s+" + re.escape("\\" + instance) + r"\s*\()(.*?)(\);)", re.M | re.S)
    found = list(cell.finditer(text))
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} cells named {instance}, expected one")
    match = found[0]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'bx)", match.group(2))
    if count != 1:
        sys.exit(f"{source}: {instance} has {count} pins {pin}")
    Path(output).write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"{instance}/{pin}: tied to x")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drop = commands.add_parser("drop", help="one register holds its value through reset")
    drop.add_argument("source")
    drop.add_argument("output")
    drop.add_argument("register", help="the register's name up to its cell suffix")
    late = commands.add_parser("late", help="one wire's delay made long at one edge")
    late.add_argument("source")
    late.add_argument("output")
    late.add_argument("instance")
    late.add_argument("pin")
    late.add_argument("edge", choices=("rise", "fall"))
    late.add_argument("delay", type=float)
    unknown = commands.add_parser("unknown", help="one pin tied to an unknown level")
    unknown.add_argument("source")
    unknown.add_argument("output")
    unknown.add_argument("instance")
    unknown.add_argument("pin")
    args = parser.parse_args()
    if args.command == "drop":
        drop_netlist(args.source, args.output, "\\" + args.register, "hold")
    elif args.command == "late":
        late_edge(args.source, args.output, args.instance, args.pin, args.edge, args.delay)
    else:
        unknown_pin(args.source, args.output, args.instance, args.pin)


if __name__ == "__main__":
    main()
