import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

from measure_layout import Unmeasured, verdict

RAILS = ("VDD", "VSS")
# An item of the sign-off command's ir check, such as "0.61 % (at most 1.5), 7.3 mV at _123_ (97.4, 40.2)"
DROP_ITEM = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (.+) \((\S+), (\S+)\)$")


# Drops are in volts
class Level:
    def __init__(self, name, folder, source, supply, blocks=None, run_suffix=""):
        self.name = name
        self.run_name = name + run_suffix
        self.folder = Path(folder)
        self.supply = supply
        self.pattern = re.compile(blocks) if blocks else None
        self.worst = {}
        self.blocks = {}
        self.notes = []
        if source == "signoff":
            self.read_signoff()
        else:
            self.read_router()

    def read_signoff(self):
        path = self.folder / "report.json"
        try:
            report = json.loads(path.read_text())
        except FileNotFoundError:
            raise Unmeasured(f"{self.name}: no sign-off report at {path}")
        except json.JSONDecodeError as error:
            raise Unmeasured(f"{self.name}: {path} is unreadable ({error})")
        if report.get("name") != self.run_name:
            raise Unmeasured(f"{self.name}: {path} is the report of {report.get('name')!r}")
        check = report.get("checks", {}).get("ir")
        if check is None or check.get("status") not in ("pass", "fail"):
            status = "not run" if check is None else check.get("status")
            raise Unmeasured(f"{self.name}: the sign-off run's ir check has no result ({status})")
        layouts = [f"{name} (sha256 {digest[:12]})" for name, digest in report.get("inputs", {}).items()
                   if name.endswith((".def", ".odb"))]
        self.notes.append(f"sign-off run {path}, verdict {report.get('verdict')}, "
                          f"layout {', '.join(layouts) or 'not named'}")
        items = {item["name"]: item for item in check.get("items", [])}
        for rail in RAILS:
            item = items.get(f"drop/{rail}")
            if item is None:
                raise Unmeasured(f"{self.name}: the ir check has no item drop/{rail}")
            match = DROP_ITEM.match(item.get("text", ""))
            if not match:
                raise Unmeasured(f"{self.name}: drop/{rail} reads {item.get('text')!r}, which gives no figure")
            share, millivolts, instance, x, y = match.groups()
            volts = float(share) / 100 * self.supply
            # The item's millivolts carry three digits, so a supply other than ours shows as a larger gap
            if abs(volts * 1e3 - float(millivolts)) > 0.01 * float(millivolts) + 0.05:
                raise Unmeasured(f"{self.name}: drop/{rail} gives {share} % and {millivolts} mV, "
                                 f"which do not agree at {self.supply} V")
            self.worst[rail] = (volts, f"{instance} ({x}, {y})")
            if self.pattern:
                self.read_blocks(rail, self.folder / "ir" / f"{rail}.voltage.csv", optional=True)

    def read_router(self):
        path = self.folder / "summary.txt"
        try:
            summary = dict(line.split(" ", 1) for line in path.read_text().splitlines())
        except FileNotFoundError:
            raise Unmeasured(f"{self.name}: no stand-in summary at {path}")
        except ValueError:
            raise Unmeasured(f"{self.name}: {path} is unreadable")
        for key in ("database", "parasitics", "activity", "blocks"):
            if key not in summary:
                raise Unmeasured(f"{self.name}: {path} gives no {key}")
        self.notes.append(f"STAND-IN: the router's analyze_power_grid on {summary['database']}, parasitics "
                          f"{summary['parasitics']}, activity {summary['activity']}, blocks {summary['blocks']}, "
                          f"not the sign-off command's")
        for rail in RAILS:
            rows = self.read_blocks(rail, self.folder / f"{rail}.voltage.csv", optional=False)
            volts, row = max(rows, key=lambda entry: entry[0])
            self.worst[rail] = (volts, f"{row['Instance']} ({row['X location']}, {row['Y location']})")

    def read_blocks(self, rail, path, optional):
        nominal = self.supply if rail == "VDD" else 0.0
        try:
            with open(path, newline="") as stream:
                rows = list(csv.DictReader(stream))
        except FileNotFoundError:
            if optional:
                self.notes.append(f"no voltage file {path}, so the drop at each block instance is not known")
                return []
            raise Unmeasured(f"{self.name}: no voltage file {path}")
        drops = []
        for number, row in enumerate(rows, 2):
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                volts = math.nan
            if not math.isfinite(volts):
                raise Unmeasured(f"{self.name}: {path}:{number} has no voltage")
            drops.append((abs(volts - nominal), row))
        if not drops:
            raise Unmeasured(f"{self.name}: {path} holds no voltages")
        for volts, row in drops:
            instance = row["Instance"].replace("\\", "")
            if self.pattern and self.pattern.fullmatch(instance):
                self.blocks.setdefault(rail, {})
                self.blocks[rail][instance] = max(volts, self.blocks[rail].get(instance, 0.0))
        return drops


def limit_of(path):
    try:
        return float(tomllib.loads(Path(path).read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Unmeasured(f"no ir_drop_pct under [limits] in {path} ({error})")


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

    levels = {}
    for name, folder, blocks in (("fw_slice", arguments.slice, None), ("fw_top", arguments.top, arguments.slices)):
        try:
            levels[name] = Level(name, folder, arguments.source, supply, blocks, arguments.run_suffix)
        except Unmeasured as error:
            report(False, error)
    for level in levels.values():
        for note in level.notes:
            print(f"NOTE  {level.name}: {note}")

    table = []
    for rail in RAILS:
        slice_level, top = levels.get("fw_slice"), levels.get("fw_top")
        if slice_level:
            volts, place = slice_level.worst[rail]
            report(volts <= slice_limit / 100 * supply + 1e-9, f"{rail} slice drop {1e3 * volts:.2f} mV at {place}, "
                   f"at most {slice_limit:g}% ({10 * slice_limit * supply:.1f} mV)")
        if top:
            volts, place = top.worst[rail]
            report(volts <= top_limit / 100 * supply + 1e-9, f"{rail} top drop {1e3 * volts:.2f} mV at {place}, "
                   f"at most {top_limit:g}% ({10 * top_limit * supply:.1f} mV)")
        if not (slice_level and top):
            report(False, f"{rail} assembled drop not formed, since a level's figure is missing")
            continue

        # A slice's cells see its own drop on top of the top's drop where the top feeds it. The top's
        # own cells see the top's drop alone.
        at_blocks = top.blocks.get(rail, {})
        if at_blocks:
            position, top_part = max(at_blocks.items(), key=lambda entry: entry[1])
            basis = f"the top's drop at {position}, the worst of {len(at_blocks)} slice positions"
        else:
            top_part = top.worst[rail][0]
            basis = "the top's worst drop anywhere, since the slice positions are not known"
        stacked = slice_level.worst[rail][0] + top_part
        assembled = max(stacked, top.worst[rail][0])
        table.append((rail, slice_level.worst[rail][0], top.worst[rail][0], top_part, stacked, assembled))
        report(assembled <= total_limit / 100 * supply + 1e-9,
               f"{rail} assembled drop {1e3 * assembled:.2f} mV, the larger of the slice's worst plus {basis} "
               f"({1e3 * stacked:.2f} mV) and the top's worst, at most {total_limit:g}% ({10 * total_limit * supply:.1f} mV)")

    if table:
        print(f"{'Rail':<5} {'Slice mV':>9} {'Top mV':>8} {'Top at slice mV':>16} {'Sum mV':>8} {'Assembled mV':>13} "
              f"{'Limit mV':>9}")
        for rail, own, top_worst, top_part, stacked, assembled in table:
            print(f"{rail:<5} {1e3 * own:>9.2f} {1e3 * top_worst:>8.2f} {1e3 * top_part:>16.2f} {1e3 * stacked:>8.2f} "
                  f"{1e3 * assembled:>13.2f} {10 * total_limit * supply:>9.1f}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", choices=("signoff", "router"), required=True)
    parser.add_argument("--slice", required=True, help="the slice's sign-off output or stand-in folder")
    parser.add_argument("--top", required=True, help="the top's sign-off output or stand-in folder")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--slices", required=True, help="the slice instances' names at the top, as a regular expression")
    parser.add_argument("--run-suffix", default="", help="the end of the sign-off runs' names, such as _eco1")
    return verdict(judge, parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
