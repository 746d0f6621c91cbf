#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "gate"))
from scan_chains import Design, NetlistError, Parser, cell_outputs, tokenize  # noqa: E402

# Gates whose function is inverted, with their output pins. An inverted data bit is captured
# wrong in every pattern in which the flop is clocked.
PAIRS = [("sg13g2_xor2_1", "X", "sg13g2_xnor2_1", "Y"), ("sg13g2_and2_1", "X", "sg13g2_nand2_1", "Y"),
         ("sg13g2_or2_1", "X", "sg13g2_nor2_1", "Y"), ("sg13g2_a21o_1", "X", "sg13g2_a21oi_1", "Y"),
         ("sg13g2_buf_1", "X", "sg13g2_inv_1", "Y")]
SWAPS = {}
for first, first_output, second, second_output in PAIRS:
    SWAPS[first] = (second, first_output, second_output)
    SWAPS[second] = (first, second_output, first_output)


def instance_span(text, cell, name):
    match = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise NetlistError(f"no instance {name} in the netlist")
    return match.start(), text.index(");", match.end())


def free_clock(level, pins):
    clock = pins["CLK"][0]
    for _ in range(100):
        driver = level.drivers.get(level.net(clock))
        if driver is None or not driver[0].startswith(("sg13g2_buf", "sg13g2_inv")):
            return driver is None or driver[0] != "sg13g2_slgcp_1"
        clock = driver[2]["A"][0]
    raise NetlistError(f"clock buffer loop at {clock}")


def choose(level, flops, candidates, kinds):
    """The first flop on the free clock whose data comes straight from a gate of the given kinds."""
    for flop in candidates:
        pins = flops[flop]
        driver = level.drivers.get(level.net(pins["D"][0]))
        if driver is None or driver[0] not in kinds or not free_clock(level, pins):
            continue

        # A gate that reads the flop itself, as in a toggle, inverts the launch and the capture and
        # leaves the flop's own captured bit right
        cell, gate, gate_pins, output_pin, position = driver
        own = level.net(pins["Q"][0])
        if any(level.source(bits[0])[0] == own for pin, bits in gate_pins.items() if pin != output_pin):
            continue
        return flop, driver
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("mode", choices=("function", "open"))
    parser.add_argument("netlist", help="the netlist to break")
    parser.add_argument("order", help="the chains' flops in shift order")
    parser.add_argument("output")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that the netlist instantiates")
    options = parser.parse_args()

    try:
        text = open(options.netlist).read()
        own = Parser(tokenize(text)).modules()
        modules = dict(own)
        for path in options.blocks:
            modules.update(Parser(tokenize(open(path).read())).modules())
        if len(own) != 1:
            raise NetlistError(f"{options.netlist} holds {len(own)} modules, expected one")
        design = Design(modules, cell_outputs(options.cells))
        level = design.level(next(iter(own)))
        flops = {name: pins for cell, name, pins in level.module.instances if cell.startswith("sg13g2_sdf")}

        # The level's own flops in shift order, spares left out
        candidates = []
        for line in open(options.order):
            chain, flop = line.split(" ", 1)
            flop = flop.strip()
            if flop in flops and not flop.lstrip("\\").startswith("spare_"):
                candidates.append(flop)

        # A logic gate first, a buffer only where no flop has one. A gated flop may hold its loaded
        # value in most patterns and hide the fault.
        logic = {kind for kind in SWAPS if not kind.startswith(("sg13g2_buf", "sg13g2_inv"))}
        found = choose(level, flops, candidates, logic) or choose(level, flops, candidates, set(SWAPS))
        if found is None:
            raise NetlistError("no flop on the free clock takes its data from a gate with an inverted twin")
        flop, (cell, gate, gate_pins, output_pin, position) = found

        start, end = instance_span(text, cell, gate)
        if options.mode == "function":
            swap, output, swap_output = SWAPS[cell]
            body = text[start:end].replace(cell, swap, 1).replace(f".{output}(", f".{swap_output}(", 1)
            change = f"{cell} made a {swap}"
        else:
            pin = min(pin for pin in gate_pins if pin != output_pin)
            body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}()", text[start:end])
            if count != 1:
                raise NetlistError(f"{gate} has {count} pins {pin}")
            change = f"{cell} with its pin {pin} open"
        if body == text[start:end]:
            raise NetlistError(f"{gate} was not changed")
        with open(options.output, "w") as handle:
            handle.write(text[:start] + body + text[end:])
        plain = flop.replace("\\", "").replace("/", ".")
        gate_name = gate.lstrip("\\")
        print(f"flop: {plain}")
        print(f"gate: {gate_name}, {change}")
        return 0
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
