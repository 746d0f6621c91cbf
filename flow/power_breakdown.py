#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from buffer_count import Design, Unmeasured, origin, read_libraries, read_netlist

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP_COLUMNS = POWER_COLUMNS + ["clock_toggles", "output_toggles"]
MATCH_PCT = 0.1
KEPT_BUFFERS = ["repair", "crossings", "hold", "ports", "macro pins", "reset tree", "region feeds",
                "synthesis and other"]
ROWS = (["SRAMs", "clock: tree buffers and inverters", "clock: clock gates", "clock: flop clock pins",
         "registers"] + [f"buffers: {name}" for name in KEPT_BUFFERS] + ["other logic"])


def read_table(path, columns):
    try:
        handle = open(path, newline="")
    except FileNotFoundError:
        raise Unmeasured(f"no power table at {path}")
    rows = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise Unmeasured(f"{path}: header {header} is not {columns}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(columns):
                raise Unmeasured(f"{path}:{number}: unparsed line with {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unmeasured(f"{path}:{number}: a power figure is not a number")
            if fields[0] in rows:
                raise Unmeasured(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unmeasured(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise Unmeasured(f"no sign-off report at {path}")
    except json.JSONDecodeError as error:
        raise Unmeasured(f"{path} is unreadable ({error})")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Unmeasured(f"{path}: no figure {key}")
    return report


# REGISTER NAMES
# A flop's name is its RTL register's, with the bit and the synthesis suffix ($_DFF_PN0_ and the like)
def register_name(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flops", required=True, help="folder of the clock-pin run")
    parser.add_argument("--blocks", nargs="*", default=[], help="cells of hardened blocks, at the top")
    parser.add_argument("--slice-run", help="the slice's sign-off run, at the top")
    parser.add_argument("--registers", required=True, help="file for the flops' power by register")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except Unmeasured as error:
        print(f"FAIL  {error}")
        return 1


def breakdown(args):
    run = Path(args.run)
    report = read_report(run / "report.json")
    power = read_table(run / "power" / "instances.tsv", POWER_COLUMNS)
    annotated = read_table(Path(args.flops) / "flops_annotated.tsv", FLOP_COLUMNS)
    held = read_table(Path(args.flops) / "flops_clock.tsv", FLOP_COLUMNS)
    design = Design(read_netlist(args.netlist), read_libraries(args.liberty))
    tree = design.clock_tree()
    netlist = design.netlist

    # EVERY CELL IN BOTH
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        raise Unmeasured(f"{len(missing)} cells of the netlist have no power, such as {missing[0]}")
    physical = []
    for name, (cell, _) in power.items():
        if name not in netlist.instances:
            if cell not in design.cells or design.cells[cell].pins:
                raise Unmeasured(f"{name} ({cell}) has power but is neither in the netlist nor a cell without pins")
            physical.append(name)

    # FLOPS
    # The timer counts the SRAMs and blocks as registers too, and their power is not a flop's
    for table in (annotated, held):
        for name in [name for name, (cell, _) in table.items()
                     if cell.startswith("RM_IHPSG13_") or cell in args.blocks]:
            del table[name]
    flops = {name for name in netlist.instances if design.kind(name) == "sequential"
             and not design.cell(name).name.startswith("RM_IHPSG13_")}
    if flops != set(annotated) or flops != set(held):
        extra = sorted(flops ^ set(annotated))[:3]
        raise Unmeasured(f"the clock-pin run's flops are not the netlist's ({len(flops)} against "
                         f"{len(annotated)} and {len(held)}, such as {extra})")
    signoff_flops = sum(power[name][1][3] for name in flops)
    own_flops = sum(values[3] for _, values in annotated.values())
    if abs(own_flops - signoff_flops) > MATCH_PCT / 100 * signoff_flops:
        raise Unmeasured(f"the clock-pin run gives the flops {own_flops * 1e3:.4f} mW as annotated, "
                         f"sign-off {signoff_flops * 1e3:.4f} mW")

    # CATEGORIES
    rows = {name: [0, 0.0, 0.0, 0.0] for name in ROWS}   # count, internal, switching, leakage
    blocks = []
    for name, (cell, (internal, switching, leakage, total)) in power.items():
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Unmeasured(f"{name}: its parts do not add up to its total")
        if name in physical:
            row = "other logic"
        elif cell.startswith("RM_IHPSG13_"):
            row = "SRAMs"
        elif cell in args.blocks:
            blocks.append(name)
            if total != 0.0:
                raise Unmeasured(f"the block {name} has {total} W of its own")
            continue
        elif name in flops:
            clock = held[name][1][0]
            rows["clock: flop clock pins"][0] += 1
            rows["clock: flop clock pins"][1] += clock
            row = "registers"
            internal -= clock
        elif name in tree:
            row = "clock: clock gates" if design.kind(name) == "clock gate" else "clock: tree buffers and inverters"
        elif design.kind(name) in ("buffer", "delay cell", "inverter") and \
                origin(name, tree) in KEPT_BUFFERS and \
                not (design.kind(name) == "inverter" and origin(name, tree) == "synthesis and other"):
            row = f"buffers: {origin(name, tree)}"
        else:
            row = "other logic"
        rows[row][0] += 1
        rows[row][1] += internal
        rows[row][2] += switching
        rows[row][3] += leakage

    # The clock pin's share can't exceed the flop's own power, or the held run measured something else
    over = [name for name in flops if held[name][1][0] > power[name][1][3] * 1.001 + 1e-12]
    if over:
        raise Unmeasured(f"{len(over)} flops draw more at the clock pin alone than in all, such as {over[0]}")

    # BLOCKS AT THE TOP
    # Sign-off's assembled figure counts each slice at its own run's power
    slices = None
    if blocks:
        if not args.slice_run:
            raise Unmeasured(f"{len(blocks)} blocks and no slice run given")
        slice_report = read_report(Path(args.slice_run) / "report.json")
        figures = slice_report["figures"]
        slices = [len(blocks)] + [len(blocks) * figures[key] / 1e3 for key in
                                  ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
        slice_total = len(blocks) * figures["power_mw"] / 1e3
        if abs(sum(slices[1:]) - slice_total) > 1e-6 * slice_total:
            raise Unmeasured("the slice run's power parts do not add up to its power_mw")

    # TOTALS
    # Each instance's total is rounded apart from its parts, so the sums agree to a millionth only
    own_total = sum(values[3] for _, values in power.values())
    leakage_total = sum(row[3] for row in rows.values())
    dynamic_total = sum(row[1] + row[2] for row in rows.values())
    if abs(dynamic_total + leakage_total - own_total) > 1e-6 * own_total:
        raise Unmeasured(f"the categories add up to {(dynamic_total + leakage_total) * 1e3:.6f} mW, "
                         f"the level's cells to {own_total * 1e3:.6f} mW")
    assembled = own_total + (sum(slices[1:]) if slices else 0.0)
    signoff_mw = report["figures"]["power_mw"]

    def line(name, count, internal, switching, leakage, total):
        share = 100 * total / assembled
        return (f"{name:<38} {count:>7} {internal * 1e3:>10.3f} {switching * 1e3:>10.3f} "
                f"{leakage * 1e3:>10.4f} {total * 1e3:>10.3f} {share:>7.2f}")

    print(f"power of {args.level}, sign-off run {report.get('name')} ({report.get('verdict')}), "
          f"{run / 'power' / 'instances.tsv'}")
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        print(f"  sign-off power/{item.get('name')}: {item.get('text')}")
    print(f"flops' clock pins from {args.flops}: {len(flops)} flops, {own_flops * 1e3:.4f} mW as annotated "
          f"against sign-off's {signoff_flops * 1e3:.4f} mW")
    print(f"{len(physical)} cells without pins (fill, decap, tap, antenna) count as other logic")
    print("Each row's total is its internal and switching power, and the leakage row holds every cell's leakage.")
    print()
    print(f"{'category':<38} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}")
    print(f"{'':<38} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}")
    for name in ROWS:
        count, internal, switching, leakage = rows[name]
        print(line(name, count, internal, switching, leakage, internal + switching))
    cells = sum(rows[name][0] for name in ROWS if name != "clock: flop clock pins")
    print(line("leakage, all cells", cells, 0.0, 0.0, leakage_total, leakage_total))
    if slices:
        print(line(f"slices, {len(blocks)} at {slice_report.get('name')}'s power", slices[0], *slices[1:],
                   sum(slices[1:])))
    print(line("assembled total", cells + (slices[0] if slices else 0),
               sum(rows[n][1] for n in ROWS) + (slices[1] if slices else 0),
               sum(rows[n][2] for n in ROWS) + (slices[2] if slices else 0),
               leakage_total + (slices[3] if slices else 0), assembled))
    print()

    # FLOPS BY REGISTER
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])   # bits, total, clock pin, output toggles, clock toggles
    for name in flops:
        group = registers[register_name(name)]
        group[0] += 1
        group[1] += power[name][1][3]
        group[2] += held[name][1][0]
        group[3] += annotated[name][1][5]
        group[4] += annotated[name][1][4]
    with open(args.registers, "w") as table:
        print("register\tbits\ttotal_mw\tclock_pin_mw\tdata_mw\toutput_changes_per_cycle", file=table)
        for name, (bits, total, clock, output, clock_toggles) in sorted(registers.items(), key=lambda item: -item[1][1]):
            changes = output / clock_toggles * 2 if clock_toggles else 0.0
            print(f"{name}\t{bits}\t{total * 1e3:.4f}\t{clock * 1e3:.4f}\t{(total - clock) * 1e3:.4f}\t{changes:.4f}",
                  file=table)
    clock_all = sum(group[2] for group in registers.values())
    quiet = [group for group in registers.values() if group[4] and group[3] / group[4] * 2 < 0.05]
    quiet_power = sum(group[1] for group in quiet)
    print(f"{len(registers)} registers in {len(flops)} flops, {args.registers}: the clock pins draw "
          f"{clock_all * 1e3:.3f} mW of the flops' {signoff_flops * 1e3:.3f} mW; {len(quiet)} registers whose "
          f"outputs change in fewer than 5% of the cycles hold {sum(g[0] for g in quiet)} bits and "
          f"{quiet_power * 1e3:.3f} mW")

    # AGAINST SIGN-OFF
    text = (f"assembled {assembled * 1e3:.3f} mW, sign-off's power_mw {signoff_mw:.3f} mW "
            f"(within {MATCH_PCT}%)")
    if abs(assembled * 1e3 - signoff_mw) > MATCH_PCT / 100 * signoff_mw:
        print(f"FAIL  {text}")
        return 1
    print(f"PASS  {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
