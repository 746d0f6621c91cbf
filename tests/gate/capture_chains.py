#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "gate"))
from scan_chains import Design, NetlistError, Parser, cell_outputs, tokenize  # noqa: E402


def block_runs(flops):
    """Consecutive flops of one block instance, with the instance."""
    runs = []
    for flop in flops:
        instance = flop.split("/", 1)[0] if "/" in flop.split("\\", 1)[0] else ""
        if runs and runs[-1][0] == instance:
            runs[-1][1].append(flop)
        else:
            runs.append((instance, [flop]))
    return runs


def hierarchical(flop):
    """The flop's path below the level, an escaped name closed by a space."""
    if "/" in flop.split("\\", 1)[0]:
        instance, flop = flop.split("/", 1)
        return f"{instance}.{flop} "
    return f"{flop} "


def reader(order, path):
    """A module whose task copies every flop's output into the bench, by chain and position."""
    lines = ["// Written by tests/gate/capture_chains.py", "module capture_design_state;", "",
             "  task automatic sample();"]
    position = {}
    for chain, flop in order:
        index = position.get(chain, 0)
        position[chain] = index + 1
        lines.append(f"    capture_tb.design_state[{chain}][{index}] = capture_tb.u_dut.u_netlist.{hierarchical(flop)}.Q;")
    lines += ["  endtask", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--order", required=True, help="file that lists every chain's flops from scan_in on")
    parser.add_argument("--reader", required=True, help="Verilog module that reads every flop for the bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlists:
            modules.update(Parser(tokenize(open(path).read())).modules())
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlists)}")
        design = Design(modules, cell_outputs(options.cells))
        level = design.level(options.top)
        blocks = {instance: cell for cell, instance, pins in level.module.instances if cell in modules}

        # The tracer lists a block's flops from the block's scan_out back to its scan_in at the level
        # above, and the level's own flops from scan_in on. Each block run is turned round here, and
        # must then equal one of the block's own chains.
        order = []
        turned = 0
        for chain in range(options.chains):
            length, invert, flops = level.trace(chain)
            for instance, run in block_runs(flops):
                if instance:
                    run.reverse()
                    names = [flop.split("/", 1)[1] for flop in run]
                    inner = design.level(blocks[instance]).chains.values()
                    if not any(names == inner_flops for inner_length, inner_invert, inner_flops in inner):
                        raise NetlistError(f"chain {chain}: the flops of {instance} from {run[0]} on are not one "
                                           f"of its chains")
                    turned += 1
                order.extend((chain, flop) for flop in run)
        with open(options.order, "w") as handle:
            handle.write("\n".join(f"{chain} {flop}" for chain, flop in order) + "\n")
        reader(order, options.reader)
        print(f"{len(order)} flops in shift order on {options.chains} chains, {turned} block runs turned")
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
