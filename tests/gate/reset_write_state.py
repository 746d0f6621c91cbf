#!/usr/bin/env python3
"""Writes the reset-write bench's view of every slice's boundary registers.

Each boundary bit is a register of the slice's netlist, whose output net keeps the RTL's name. The
file holds one continuous assignment a boundary and slice, so the bench reads the boundaries while
the netlist runs. A bit that the netlist lacks ends the script, since the bench would then compare
less than the whole state.
"""
import argparse
import re
import sys
from pathlib import Path

FIELDS = 4
WIDTHS = (32, 32, 16, 16)
SLICES = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the slice's final netlist")
    parser.add_argument("top_netlist", help="the top's final netlist, for the slice instances")
    parser.add_argument("--bounds", type=int, required=True, help="boundaries a field (K)")
    parser.add_argument("--scope", default="dut", help="the top's instance in the bench")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    nets = set(re.findall(r"^\s*wire\s+\\(u_range\.g_field\[\d\]\.g_bound\[\d+\]\.bound\[\d+\])\s*;", text, re.M))
    drivers = set(re.findall(r"\.Q\(\\(u_range\.g_field\[\d\]\.g_bound\[\d+\]\.bound\[\d+\])\s*\)", text))

    top = Path(args.top_netlist).read_text()
    instances = []
    for slice_number in range(SLICES):
        name = f"u_slice{slice_number}"
        if not re.search(rf"^\s*fw_slice\s+{name}\s*\(", top, re.M):
            sys.exit(f"{args.top_netlist}: no fw_slice instance {name}")
        instances.append(name)

    missing = []
    lines = ["// Written by tests/gate/reset_write_state.py from the final netlists; not edited by hand"]
    for slice_number, instance in enumerate(instances):
        for field in range(FIELDS):
            width = WIDTHS[field]
            for bound in range(args.bounds):
                bits = []
                for bit in reversed(range(width)):
                    name = f"u_range.g_field[{field}].g_bound[{bound}].bound[{bit}]"
                    if name not in nets or name not in drivers:
                        missing.append(name)
                    bits.append(f"{args.scope}.{instance}.\\{name} ")
                padding = f"{32 - width}'d0, " if width < 32 else ""
                lines.append(f"assign boundary[{slice_number}][{field}][{bound}] = {{{padding}{', '.join(bits)}}};")
    if missing:
        sys.exit(f"{args.netlist}: {len(set(missing))} boundary bits have no register output net, first {missing[0]}")

    Path(args.output).write_text("\n".join(lines) + "\n")
    count = SLICES * args.bounds * sum(WIDTHS)
    print(f"{args.output}: {SLICES * FIELDS * args.bounds} boundaries, {count} register bits")


if __name__ == "__main__":
    main()
