#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from measure_ir_split import RAILS, Level, limit_of
from measure_layout import Unmeasured, verdict

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tb" / "gate"))
from scan_chains import NetlistError, Parser, tokenize  # noqa: E402

# Lines of the simulator's activity file, such as "(u_way0\/_1845_ (T0 1500) (T1 500) (TX 0) (TC 3))"
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")
SAIF_INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")
SAIF_ITEM = re.compile(r'^\((SAIFVERSION "2.0"|DIRECTION "backward"|DESIGN \S*|PROGRAM_NAME "[^"]*"|DIVIDER / '
                       r'|TIMESCALE 1 ps)\)$')
BENCH_WINDOW = re.compile(r"^activity (\w+): window from (\d+) ps for (\d+) ps, (\d+) rising clock edges, "
                          r"(\d+) macro accesses of (\d+) macros$")

# The largest share of the nets' time that the simulation may leave unknown
UNKNOWN_SHARE = 0.001
# The smallest share of a level's pins that must take their activity from the simulation, as the
# workload's at sign-off
ANNOTATED_SHARE = 0.95


# ACTIVITY FROM THE SIMULATOR
def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


class Run:
    """One simulation: the nets of every scope, the window's length and the testbench's own line."""

    def __init__(self, path):
        self.path = Path(path)
        self.scopes = {}
        self.duration = None
        try:
            lines = self.path.read_text().splitlines()
        except FileNotFoundError:
            raise Unmeasured(f"no activity at {path}")
        if not lines:
            raise Unmeasured(f"{path} is empty")
        stack = []
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if match := SAIF_NET.match(line):
                if not stack or stack[-1] != "NET":
                    raise Unmeasured(f"{path}:{number}: a net outside a NET list")
                scope = "/".join(name for name in stack if name not in ("SAIFILE", "NET"))
                self.scopes.setdefault(scope, {})[plain(match.group(1))] = [int(v) for v in match.groups()[1:]]
            elif match := SAIF_INSTANCE.match(line):
                stack.append(plain(match.group(1)))
            elif line in ("(SAIFILE", "(NET"):
                stack.append(line[1:])
            elif line == ")":
                if not stack:
                    raise Unmeasured(f"{path}:{number}: a parenthesis closes nothing")
                stack.pop()
            elif match := SAIF_DURATION.match(line):
                self.duration = int(match.group(1))
            elif not (SAIF_ITEM.match(line) or not line):
                raise Unmeasured(f"{path}:{number}: unparsed line {line[:60]!r}")
        if stack:
            raise Unmeasured(f"{path}: cut short inside {'/'.join(stack)}")
        if not self.duration:
            raise Unmeasured(f"{path}: a window of {self.duration} ps")

        log = self.path.with_suffix(".log")
        try:
            windows = [BENCH_WINDOW.match(line) for line in log.read_text().splitlines()]
        except FileNotFoundError:
            raise Unmeasured(f"no testbench log at {log}")
        windows = [window for window in windows if window]
        if len(windows) != 1:
            raise Unmeasured(f"{log}: {len(windows)} window lines, expected one")
        self.case, _, measured, edges, accesses, _ = windows[0].groups()
        if int(measured) != self.duration:
            raise Unmeasured(f"{path}: a window of {self.duration} ps, but the testbench measured {measured} ps")
        self.edges, self.accesses = int(edges), int(accesses)


def read_netlist(path, module):
    try:
        modules = Parser(tokenize(Path(path).read_text())).modules()
    except FileNotFoundError:
        raise Unmeasured(f"no netlist at {path}")
    except NetlistError as error:
        raise Unmeasured(f"{path}: {error}")
    if module not in modules:
        raise Unmeasured(f"{path} has no module {module}")
    return modules[module]


def cell_pins(module):
    """Every cell pin on a net, by net, as (instance, pin)."""
    pins = {}
    for cell, instance, connections in module.instances:
        for pin, bits in connections.items():
            for position, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                pins.setdefault(plain(bit), []).append((plain(instance), name))
    return pins


def port_bits(module):
    bits = []
    for name in module.directions:
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(name)
    return bits


def write_level(path, design, module, nets, duration):
    """A file that gives every cell pin and port of the level its net's activity. Returns the pins
    written and the nets of the netlist that the simulation did not name."""
    pins = cell_pins(module)
    missing = sorted(net for net in pins if net not in nets)
    by_instance = {}
    for net, members in pins.items():
        if net in nets:
            for instance, pin in members:
                by_instance.setdefault(instance, []).append((pin, nets[net]))
    ports = [bit for bit in port_bits(module) if bit in nets]
    with open(path, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN {design})\n(DIVIDER / )\n'
                  f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {design}\n(NET\n")
        for bit in ports:
            out.write(f"({escaped(bit)} {states(nets[bit])})\n")
        out.write(")\n")
        for instance, members in by_instance.items():
            out.write(f"(INSTANCE {escaped(instance)}\n(NET\n")
            for pin, values in members:
                out.write(f"({escaped(pin)} {states(values)})\n")
            out.write("))\n")
        out.write(")\n)\n")
    return sum(len(members) for members in by_instance.values()) + len(ports), missing


def states(values):
    return " ".join(f"({state} {value})" for state, value in zip(("T0", "T1", "TX", "TC"), values))


def activity(arguments):
    runs = [Run(path) for path in arguments.runs]
    cases = {run.case for run in runs}
    if cases != {arguments.case}:
        raise Unmeasured(f"the runs are of {', '.join(sorted(cases))}, expected {arguments.case}")

    # Several runs of a case are one window: their states and toggles add up
    duration = sum(run.duration for run in runs)
    scopes = {}
    for run in runs:
        if set(run.scopes) != set(runs[0].scopes):
            raise Unmeasured(f"{run.path} has other scopes than {runs[0].path}")
        for scope, nets in run.scopes.items():
            total = scopes.setdefault(scope, {})
            for net, values in nets.items():
                if net in total:
                    total[net] = [a + b for a, b in zip(total[net], values)]
                else:
                    total[net] = list(values)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    levels = [(arguments.design, arguments.netlist, arguments.scope, arguments.design)]
    levels += [(arguments.block, arguments.block_netlist, f"{arguments.scope}/{copy}", copy)
               for copy in arguments.copies]
    modules = {}
    for design, netlist, scope, name in levels:
        if scope not in scopes:
            raise Unmeasured(f"the activity has no scope {scope}")
        nets = scopes[scope]
        if design not in modules:
            modules[design] = read_netlist(netlist, design)
        written, missing = write_level(out / f"{name}.saif", design, modules[design], nets, duration)

        # Every net is time in 0, 1 or X, and an unknown share is activity that nothing counted
        for net, values in nets.items():
            if sum(values[:3]) != duration:
                raise Unmeasured(f"{scope}: net {net} accounts for {sum(values[:3])} of {duration} ps")
        unknown = sum(values[2] for values in nets.values()) / (duration * len(nets))
        toggles = sum(values[3] for values in nets.values())
        held = not missing and unknown <= UNKNOWN_SHARE
        failures += not held
        print(f"{'PASS' if held else 'FAIL'}  {arguments.case} {name}: {written} pins from {len(nets)} nets, "
              f"{len(missing)} nets of the netlist not simulated{' (first ' + missing[0] + ')' if missing else ''}, "
              f"{100 * unknown:.3f}% of the time unknown (at most {100 * UNKNOWN_SHARE:g}%), "
              f"{toggles / (duration * 1e-12) / len(nets):.4g} toggles per net and second")
    print(f"INFO  {arguments.case}: {len(runs)} runs, {duration} ps measured, "
          f"{sum(run.edges for run in runs)} rising clock edges, {sum(run.accesses for run in runs)} macro accesses")

    # The spread between runs shows how far a few patterns stand for many
    if len(runs) > 1:
        rates = [sum(values[3] for nets in run.scopes.values() for values in nets.values()) / run.duration
                 for run in runs]
        mean = sum(rates) / len(rates)
        print(f"INFO  {arguments.case}: toggles of a run over its mean, {min(rates) / mean:.3f} to "
              f"{max(rates) / mean:.3f}")
    return failures


# POWER AND DROP
def read_summary(folder):
    path = Path(folder) / "summary.txt"
    try:
        summary = dict(line.split(" ", 1) for line in path.read_text().splitlines())
    except FileNotFoundError:
        raise Unmeasured(f"no summary at {path}")
    except ValueError:
        raise Unmeasured(f"{path} is unreadable")
    for key in ("power", "annotated", "pins"):
        try:
            summary[key] = float(summary[key])
        except (KeyError, ValueError):
            raise Unmeasured(f"{path} gives no {key}")
    return summary


def workload(arguments):
    """The workload's power of the slice and of the top's own cells, in watts, and where it came from."""
    if arguments.workload == "signoff":
        powers = []
        for folder in (arguments.slice_workload, arguments.top_workload):
            path = Path(folder) / "report.json"
            try:
                figure = json.loads(path.read_text())["figures"]["power_mw"]
            except FileNotFoundError:
                raise Unmeasured(f"no sign-off report at {path}")
            except (json.JSONDecodeError, KeyError, TypeError) as error:
                raise Unmeasured(f"{path} gives no power_mw ({error})")
            powers.append(figure / 1e3)
        slice_power, assembled = powers
        return slice_power, assembled - len(arguments.copies) * slice_power, "the sign-off runs' +test=workload"
    slice_power = read_power_line(Path(arguments.slice_workload) / "summary.txt")
    top_power = read_power_line(Path(arguments.top_workload) / "summary.txt")
    return slice_power, top_power, "make ir-standin's default activity"


def read_power_line(path):
    try:
        for line in path.read_text().splitlines():
            if line.startswith("power "):
                return float(line.split()[1])
    except FileNotFoundError:
        raise Unmeasured(f"no stand-in summary at {path}")
    except ValueError:
        raise Unmeasured(f"{path}: the power line gives no figure")
    raise Unmeasured(f"{path} gives no power")


def judge(arguments):
    failures = 0

    def report(held, text):
        nonlocal failures
        print(f"{'PASS' if held else 'FAIL'}  {text}")
        failures += not held

    supply = arguments.supply
    slice_limit, top_limit = limit_of(arguments.slice_limits), limit_of(arguments.top_limits)
    total_limit = arguments.total_pct
    report(slice_limit + top_limit <= total_limit + 1e-9,
           f"the levels' limits, {slice_limit:g}% and {top_limit:g}%, add up to at most {total_limit:g}%")
    slice_workload, top_workload, source = workload(arguments)
    copies = len(arguments.copies)
    print(f"INFO  workload: {source}, slice {1e3 * slice_workload:.2f} mW, top's own cells "
          f"{1e3 * top_workload:.2f} mW, assembled {1e3 * (top_workload + copies * slice_workload):.2f} mW")

    powers = []
    drops = []
    root = Path(arguments.root)
    for case in arguments.cases:
        # POWER
        levels = {}
        for name, folder in [(copy, root / case / arguments.block / copy) for copy in arguments.copies] + \
                            [(arguments.design, root / case / arguments.design)]:
            try:
                summary = read_summary(folder)
                levels[name] = (folder, summary)
            except Unmeasured as error:
                report(False, f"{case}: {error}")
                continue
            share = summary["annotated"] / summary["pins"] if summary["pins"] else 0.0
            report(share >= ANNOTATED_SHARE, f"{case} {name}: {share:.2%} of {summary['pins']:.0f} pins take "
                   f"the simulation's activity (at least {ANNOTATED_SHARE:.0%})")
        if len(levels) != copies + 1:
            report(False, f"{case}: power and drop not formed, since a level's run is missing")
            continue
        slice_powers = [levels[copy][1]["power"] for copy in arguments.copies]
        top_power = levels[arguments.design][1]["power"]
        print(f"INFO  {case}: slice copies {', '.join(f'{1e3 * watts:.2f}' for watts in slice_powers)} mW, "
              f"top's own cells {1e3 * top_power:.2f} mW")
        powers.append((case, max(slice_powers), top_power, top_power + sum(slice_powers)))

        # DROP
        # The slice's drop is its copy's worst, and the top's drop at a slice position adds to it, as
        # in the IR split
        try:
            copies_measured = [Level(arguments.block, levels[copy][0], "router", supply) for copy in arguments.copies]
            top = Level(arguments.design, levels[arguments.design][0], "router", supply, arguments.slices)
        except Unmeasured as error:
            report(False, f"{case}: {error}")
            continue
        for rail in RAILS:
            own, place = max(((level.worst[rail][0], f"{copy}'s {level.worst[rail][1]}")
                              for copy, level in zip(arguments.copies, copies_measured)), key=lambda entry: entry[0])
            report(own <= slice_limit / 100 * supply + 1e-9, f"{case}: {rail} slice drop {1e3 * own:.2f} mV at "
                   f"{place}, at most {slice_limit:g}% ({10 * slice_limit * supply:.1f} mV)")
            top_worst, top_place = top.worst[rail]
            report(top_worst <= top_limit / 100 * supply + 1e-9, f"{case}: {rail} top drop {1e3 * top_worst:.2f} mV "
                   f"at {top_place}, at most {top_limit:g}% ({10 * top_limit * supply:.1f} mV)")
            at_blocks = top.blocks.get(rail, {})
            if len(at_blocks) != copies:
                report(False, f"{case}: {rail} the top's voltages name {len(at_blocks)} of {copies} slice positions")
                continue
            position, top_part = max(at_blocks.items(), key=lambda entry: entry[1])
            assembled = max(own + top_part, top_worst)
            report(assembled <= total_limit / 100 * supply + 1e-9,
                   f"{case}: {rail} assembled drop {1e3 * assembled:.2f} mV, the larger of the slice's worst plus "
                   f"the top's drop at {position} ({1e3 * (own + top_part):.2f} mV) and the top's worst, at most "
                   f"{total_limit:g}% ({10 * total_limit * supply:.1f} mV)")
            drops.append((case, rail, own, top_worst, top_part, assembled))

    workload_assembled = top_workload + copies * slice_workload
    if powers:
        print(f"{'Case':<9} {'Slice mW':>9} {'Top own mW':>11} {'Assembled mW':>13} {'Of workload':>12}")
        print(f"{'workload':<9} {1e3 * slice_workload:>9.2f} {1e3 * top_workload:>11.2f} "
              f"{1e3 * workload_assembled:>13.2f} {1:>12.2f}")
        for case, slice_power, top_power, assembled in powers:
            print(f"{case:<9} {1e3 * slice_power:>9.2f} {1e3 * top_power:>11.2f} {1e3 * assembled:>13.2f} "
                  f"{assembled / workload_assembled:>12.2f}")
    if drops:
        print(f"{'Case':<9} {'Rail':<5} {'Slice mV':>9} {'Top mV':>8} {'Top at slice mV':>16} {'Assembled mV':>13} "
              f"{'Limit mV':>9}")
        for case, rail, own, top_worst, top_part, assembled in drops:
            print(f"{case:<9} {rail:<5} {1e3 * own:>9.2f} {1e3 * top_worst:>8.2f} {1e3 * top_part:>16.2f} "
                  f"{1e3 * assembled:>13.2f} {10 * total_limit * supply:>9.1f}")

    measured = {case for case, *_ in drops}
    if measured != set(arguments.cases):
        report(False, f"test drop: no drop for {', '.join(sorted(set(arguments.cases) - measured))}")
    elif failures == 0:
        case, rail, *_, worst = max(drops, key=lambda entry: entry[-1])
        print(f"PASS  test drop: {', '.join(arguments.cases)} within {10 * slice_limit * supply:.0f} mV per level "
              f"and {10 * total_limit * supply:.0f} mV assembled on both rails, worst {1e3 * worst:.2f} mV "
              f"({case}, {rail})")
    else:
        print(f"FAIL  test drop: {failures} items missed or not measured")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    convert = commands.add_parser("activity", help="the simulator's runs of a case as activity of each level's pins")
    convert.add_argument("--case", required=True)
    convert.add_argument("--design", required=True, help="the top's module")
    convert.add_argument("--netlist", required=True)
    convert.add_argument("--block", required=True, help="the hardened block's module")
    convert.add_argument("--block-netlist", required=True)
    convert.add_argument("--scope", required=True, help="the top's instance in the runs, such as tb/u_top")
    convert.add_argument("--copies", nargs="+", required=True, help="the block's instances in the top")
    convert.add_argument("--out", required=True)
    convert.add_argument("runs", nargs="+", help="activity files, each with the testbench's log beside it")

    check = commands.add_parser("judge", help="each case's power beside the workload's, and its drop")
    check.add_argument("--root", required=True)
    check.add_argument("--cases", nargs="+", required=True)
    check.add_argument("--design", required=True)
    check.add_argument("--block", required=True)
    check.add_argument("--copies", nargs="+", required=True)
    check.add_argument("--slices", required=True, help="the block's instances, as a regular expression")
    check.add_argument("--workload", choices=("signoff", "router"), required=True)
    check.add_argument("--slice-workload", required=True, help="the slice's sign-off or stand-in folder")
    check.add_argument("--top-workload", required=True, help="the top's sign-off or stand-in folder")
    check.add_argument("--slice-limits", required=True)
    check.add_argument("--top-limits", required=True)
    check.add_argument("--supply", type=float, required=True)
    check.add_argument("--total-pct", type=float, required=True)

    arguments = parser.parse_args()
    return verdict(activity if arguments.command == "activity" else judge, arguments)


if __name__ == "__main__":
    sys.exit(main())
