#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "gate"))
from scan_chains import NetlistError, Parser, tokenize  # noqa: E402

PREFIX = "reference_"

# Sequential cells that the capture bench handles, by netlist. The bench binds a load to the
# reference's flops and reads the final netlist's scan flops. A clock gate's latch is open while
# the clock is low, so it needs no load. Macros are preset by a bind of their own.
REFERENCE_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
FINAL_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
CLOCK_GATES = {"sg13g2_slgcp_1"}
MACROS = re.compile(r"^RM_IHPSG13_1P_")


def kit_cells(paths):
    """Every cell of the kit's models, and whether it holds state."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
            cells[match.group(1)] = bool(re.search(r"\bihp_(dff|latch)\w*\s*\(", match.group(2)))
    return cells


def check_cells(label, modules, cells, flops):
    """Count the sequential cells of a netlist. A kind that the bench does not handle fails."""
    counts = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in modules or cell.startswith(PREFIX):
                continue
            if MACROS.match(cell):
                kind = "macros"
            elif cell in flops:
                kind = "flops"
            elif cell in CLOCK_GATES:
                kind = "clock gates"
            elif cell not in cells:
                raise NetlistError(f"{label}: {name} is an instance of {cell}, which no model defines")
            elif cells[cell]:
                raise NetlistError(f"{label}: {name} is a {cell}, a sequential cell that the capture bench "
                                   f"does not load")
            else:
                continue
            counts[kind] = counts.get(kind, 0) + 1
    return counts


def rename(tokens, names):
    """Module definitions and instances of the given modules take the prefix."""
    renamed = []
    previous = ";"
    for token in tokens:
        if token in names and previous in ("module", ";"):
            token = PREFIX + token
        renamed.append(token)
        previous = token
    return renamed


def write(tokens, path):
    # A space after every token also ends escaped names
    lines = []
    line = []
    for token in tokens:
        line.append(token)
        if token in (";", "endmodule"):
            lines.append(" ".join(line))
            line = []
    lines.append(" ".join(line))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the kit's cells")
    parser.add_argument("--final", nargs="+", required=True, help="final netlists of the level")
    parser.add_argument("--out", required=True, help="the reference, with every module renamed")
    parser.add_argument("references", nargs="+", help="netlists before scan insertion, the level's first")
    options = parser.parse_args()

    try:
        cells = kit_cells(options.cells)

        # FINAL NETLISTS
        final = {}
        for path in options.final:
            final.update(Parser(tokenize(open(path).read())).modules())
        counts = check_cells("final", final, cells, FINAL_FLOPS)
        print("final, each module once: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

        # REFERENCE
        tokens = []
        modules = {}
        for path in options.references:
            found_tokens = tokenize(open(path).read())
            found = Parser(found_tokens).modules()
            twice = set(found) & set(modules)
            if twice:
                raise NetlistError(f"module {sorted(twice)[0]} is defined twice")
            modules.update(found)
            tokens.extend(found_tokens)
        missing = sorted(set(final) - set(modules))
        if missing:
            raise NetlistError(f"the reference has no module {missing[0]}, which the final netlist has")
        counts = check_cells("reference", modules, cells, REFERENCE_FLOPS)
        print("reference, each module once: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
              + f", {len(modules)} modules renamed {PREFIX}*")
        write(rename(tokens, set(modules)), options.out)
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
