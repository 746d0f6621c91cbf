#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "gate"))
from scan_chains import Design, NetlistError, Parser, cell_outputs, tokenize  # noqa: E402

DEPTH = 4  # gates searched back from A_MEN


def connect(text, name, pin, net):
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"no instance {name} in the netlist")
    end = text.index(");", match.end())
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[match.start():end])
    if count != 1:
        raise NetlistError(f"{name} has {count} pins {pin}")
    return text[:match.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("netlist", help="the netlist to edit")
    parser.add_argument("output")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that the netlist instantiates")
    options = parser.parse_args()

    try:
        text = open(options.netlist).read()
        own = Parser(tokenize(text)).modules()
        modules = dict(own)
        for path in options.blocks:
            modules.update(Parser(tokenize(open(path).read())).modules())
        design = Design(modules, cell_outputs(options.cells))
        if len(own) != 1:
            raise NetlistError(f"{options.netlist} holds {len(own)} modules, expected one")
        level = design.level(next(iter(own)))
        scan_enable = level.net("scan_en")

        # The first macro by name
        macros = sorted((name, pins) for cell, name, pins in level.module.instances if cell.startswith("RM_IHPSG13_1P_"))
        if not macros:
            raise NetlistError("the netlist has no SRAM macro")
        macro, pins = macros[0]
        plain = macro.lstrip("\\")
        print(f"macro: {plain}")

        # A_MEN's cone, nearest gates first, up to the first input that scan_en drives through buffers
        # and inverters. That input is tied to the value it has while scan_en is 0.
        frontier = [pins["A_MEN"][0]]
        for depth in range(DEPTH):
            following = []
            for net in frontier:
                driver = level.drivers.get(level.net(net))
                if driver is None or driver[0].startswith("sg13g2_sdf") or driver[0] in modules:
                    continue
                cell, name, gate_pins, output_pin, position = driver
                for pin, bits in gate_pins.items():
                    if pin == output_pin or len(bits) != 1:
                        continue
                    source, invert = level.source(bits[0])
                    if source == scan_enable:
                        tie = "1'b1" if invert else "1'b0"
                        text = connect(text, name, pin, tie)
                        gate = name.lstrip("\\")
                        print(f"A_MEN of {plain}: {cell} {gate} pin {pin} tied to {tie} in place of scan_en, "
                              f"{depth + 1} gates back")
                        with open(options.output, "w") as handle:
                            handle.write(text)
                        return 0
                    following.append(bits[0])
            frontier = following

        print(f"A_MEN of {plain} has no scan_en term within {DEPTH} gates; the copy is the netlist as it is")
        with open(options.output, "w") as handle:
            handle.write(text)
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
