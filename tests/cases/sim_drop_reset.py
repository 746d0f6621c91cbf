#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

# RTL file, reset statement taken out and its count, netlist flop and how it loses its reset. The
# slice's header credit register, cleared at once and at the clock alike, then holds its power-up value
# through reset, and the top's initialisation flag, which holds the slices in reset, stays unknown.
MUTANTS = {
    "credit": ("fw_hdr_rx.sv", "hdr_credit <= 1'b0;", 2, "\\u_hdr_rx.hdr_credit$", "hold"),
    "busy": ("fw_init.sv", "busy <= 1'b1;", 1, "\\u_init.busy$", "unreset"),
}


def drop_rtl(source, output, file_name, statement, count):
    shutil.rmtree(output, ignore_errors=True)
    shutil.copytree(source, output)
    path = Path(output) / file_name
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.strip() != statement]
    if len(lines) - len(kept) != count:
        sys.exit(f"{file_name} has {len(lines) - len(kept)} lines '{statement}', expected {count}")
    path.write_text("".join(kept))
    print(f"{file_name}: '{statement}' taken out")


def drop_netlist(source, output, prefix, change):
    text = Path(source).read_text()
    found = list(re.finditer(r"^\s*(sg13g2_sdf\w+)\s+(" + re.escape(prefix) + r"\S*)\s*\((.*?)\);", text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f"{len(found)} scan flops named {prefix}* in {source}, expected one")
    match = found[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    body = match.group(3)

    # The asynchronous clear is tied off
    body = body.replace(f".RESET_B({pins['RESET_B']})", ".RESET_B(1'b1)")
    added = ""
    if change == "hold":
        # The synchronous reset becomes a hold too, as synthesis would build it from the RTL mutant
        body = body.replace(f".D({pins['D']})", ".D(sim_hold_d)")
        added = (" wire sim_hold_d;\n"
                 f" sg13g2_mux2_1 sim_hold (.A0({pins['Q']}), .A1({pins['D']}), .S(rst_n), .X(sim_hold_d));\n")

    start, end = match.span(3)
    text = text[:match.start()] + added + text[match.start():start] + body + text[end:]
    Path(output).write_text(text)
    print(f"{match.group(2)}: {change}")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in MUTANTS or sys.argv[2] not in ("rtl", "netlist"):
        sys.exit(f"usage: sim_drop_reset.py {'|'.join(MUTANTS)} rtl|netlist SOURCE OUTPUT")
    name, kind, source, output = sys.argv[1:]
    file_name, statement, count, prefix, change = MUTANTS[name]
    if kind == "rtl":
        drop_rtl(source, output, file_name, statement, count)
    else:
        drop_netlist(source, output, prefix, change)


if __name__ == "__main__":
    main()
