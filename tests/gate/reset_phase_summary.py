#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECK = re.compile(
    r"^reset phase check: (?P<falls>\d+) resets from 1 at (?P<low>[-\d.]+) to (?P<high>[-\d.]+) ns of (?P<period>[\d.]+) ns, "
    r"(?P<checked>\d+) checked, (?P<power_on>\d+) power-on, (?P<early>\d+) released early, "
    r"(?P<registers>\d+) registers compared, (?P<mismatches>\d+) mismatches, (?P<gates>\d+) clock gates, "
    r"(?P<unknown>\d+) unknown outputs, phases in eighths:(?P<eighths>[\d ]+)$")
BLOCK = re.compile(
    r"^block reset phases: (?P<falls>\d+) falls from 1 at (?P<low>[-\d.]+) to (?P<high>[-\d.]+) ns, "
    r"in eighths:(?P<eighths>[\d ]+)$")
# The block's rst_n must fall in this many eighths of the cycle at least, or the resets were not at
# random points
BLOCK_EIGHTHS = 6
ERROR = re.compile(r"\b(error|fatal)\b", re.I)
SHOWN = 5


def seed_problems(base, args, launch_ports, totals, violations):
    problems = []
    log_path = Path(f"{base}.log")
    if not log_path.exists():
        return [f"{log_path}: no log"]
    log = log_path.read_text(errors="replace").splitlines()
    try:
        code = int(Path(f"{base}.exit").read_text())
    except (OSError, ValueError):
        return [f"{base}.exit: no exit code"]
    if code == 124:
        problems.append(f"{log_path}: time-out")
    elif code != 0:
        problems.append(f"{log_path}: simulator exit {code}")

    # Annotation of the slice and of the launch times
    seen = set()
    for line in log:
        match = args.annotation.match(line)
        if not match:
            if line.startswith(args.annotation_prefix):
                problems.append(f"{log_path}: unparsed annotation line: {line[:120]}")
            continue
        value = {key: (int(text) if text.isdigit() else text) for key, text in match.groupdict().items()}
        if value["file"] == args.sdf and value["scope"] == args.scope:
            seen.add("slice")
            if (value["matched"] != value["cells"] or value["missing"] or value["mismatch"] or value["errors"]
                    or value["paths_applied"] != value["paths"] or value["wires_applied"] != value["wires"]
                    or value["unresolved"] or value["checks_applied"] != value["checks"]):
                problems.append(f"{log_path}: the slice's SDF is not wholly annotated: {line[:200]}")
        elif value["file"] == args.launch:
            # The launch file times the slice's ports alone, which belong to no cell
            seen.add("launch")
            if value["wires"] != launch_ports or value["wires_applied"] != launch_ports or value["errors"]:
                problems.append(f"{log_path}: {value['wires_applied']} of {launch_ports} launch delays applied")
    for name in ("slice", "launch"):
        if name not in seen:
            problems.append(f"{log_path}: no annotation line for the {name} SDF")

    # Timing checks
    counts = [int(match.group("count")) for match in map(args.violation_count.match, log) if match]
    if len(counts) != 1:
        problems.append(f"{log_path}: {len(counts)} timing-check summary lines, expected one")
    elif counts[0]:
        totals["violations"] += counts[0]
        problems.append(f"{log_path}: {counts[0]} timing-check violations")
        try:
            rows = Path(f"{base}.violations").read_text().splitlines()[1:]
        except OSError:
            rows = []
            problems.append(f"{base}.violations: no violation report")
        for row in rows:
            match = args.violation_row.match(row)
            if match:
                violations.append(f"{match['time']} ps, {match['instance']}, {match['check']} short by {match['short']} ps "
                                  f"({log_path.name})")
            else:
                problems.append(f"{base}.violations: unparsed row: {row[:120]}")

    # Testbench and the bound check
    if not any(line.startswith("test reset_edges, seed") for line in log):
        problems.append(f"{log_path}: the reset_edges test did not start")
    failures = [line for line in log if "BENCH FAIL" in line]
    if failures or "BENCH PASS" not in log:
        problems.append(f"{log_path}: the testbench did not pass: {failures[0] if failures else 'no BENCH PASS'}")
    checks = [match for match in map(CHECK.match, log) if match]
    if len(checks) != 1:
        problems.append(f"{log_path}: {len(checks)} reset phase check summaries, expected one")
    else:
        value = checks[0].groupdict()
        for key in ("falls", "checked", "early", "mismatches", "unknown"):
            totals[key] += int(value[key])
        totals["registers"].add(int(value["registers"]))
        totals["gates"].add(int(value["gates"]))
        totals["low"] = min(totals["low"], float(value["low"]))
        totals["high"] = max(totals["high"], float(value["high"]))
        totals["eighths"] = [a + int(b) for a, b in zip(totals["eighths"], value["eighths"].split())]
        if value["checked"] != value["falls"] or int(value["early"]):
            problems.append(f"{log_path}: {value['checked']} of {value['falls']} resets compared, "
                            f"{value['early']} released before the hold")
    blocks = [match for match in map(BLOCK.match, log) if match]
    if len(blocks) != 1:
        problems.append(f"{log_path}: {len(blocks)} lines on the block's reset phases, expected one")
    else:
        value = blocks[0].groupdict()
        totals["block_falls"] += int(value["falls"])
        totals["block_low"] = min(totals["block_low"], float(value["low"]))
        totals["block_high"] = max(totals["block_high"], float(value["high"]))
        totals["block_eighths"] = [a + int(b) for a, b in zip(totals["block_eighths"], value["eighths"].split())]
    for line in log:
        if line.startswith("reset phase check: FAIL"):
            problems.append(f"{log_path}: {line[len('reset phase check: '):]}")
        elif ERROR.search(line) and not line.startswith(args.annotation_prefix):
            problems.append(f"{log_path}: {line[:160]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--minimum", type=int, required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--launch", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--registers", required=True, help="the expected values, x where a register has no reset")
    parser.add_argument("--annotation", type=re.compile, required=True,
                        help="the simulator's annotation line, with the file, scope and counts as named groups")
    parser.add_argument("--annotation-prefix", required=True, help="how every annotation line starts")
    parser.add_argument("--violation-count", type=re.compile, required=True,
                        help="the simulator's line with the count of timing-check violations")
    parser.add_argument("--violation-row", type=re.compile, required=True,
                        help="a row of the violation report, after its header line")
    parser.add_argument("seeds", nargs="+", help="each seed's files without their suffix")
    args = parser.parse_args()

    try:
        launch_ports = Path(args.launch).read_text().count("(PORT ")
        expected = Path(args.registers).read_text().split()
    except OSError as error:
        sys.exit(f"reset phase {args.corner}: FAIL, {error}")
    totals = {"falls": 0, "checked": 0, "early": 0, "mismatches": 0, "unknown": 0, "violations": 0, "registers": set(),
              "gates": set(), "low": 1.0e9, "high": -1.0, "eighths": [0] * 8,
              "block_falls": 0, "block_low": 1.0e9, "block_high": -1.0, "block_eighths": [0] * 8}
    violations = []
    problems = []
    for base in args.seeds:
        problems += seed_problems(base, args, launch_ports, totals, violations)

    known = sum(1 for value in expected if value != "x")
    if totals["registers"] and totals["registers"] != {known}:
        problems.append(f"registers compared {sorted(totals['registers'])}, expected {known}")
    if totals["checked"] < args.minimum:
        problems.append(f"{totals['checked']} resets compared, fewer than {args.minimum}")
    if totals["block_falls"] != totals["falls"]:
        problems.append(f"the block's rst_n fell {totals['block_falls']} times, the slice's reset {totals['falls']} times")
    spread = sum(1 for count in totals["block_eighths"] if count)
    if spread < BLOCK_EIGHTHS:
        problems.append(f"the block's rst_n fell in {spread} eighths of the cycle, fewer than {BLOCK_EIGHTHS}")

    for problem in problems[:3 * SHOWN]:
        print(f"  {problem}")
    if len(problems) > 3 * SHOWN:
        print(f"  and {len(problems) - 3 * SHOWN} more")
    for violation in violations[:SHOWN]:
        print(f"  violation at {violation}")
    if totals["block_falls"]:
        print(f"  block's rst_n: {totals['block_falls']} falls from {totals['block_low']:.3f} to "
              f"{totals['block_high']:.3f} ns after the rising edge, in eighths of the period:"
              f"{''.join(f' {count}' for count in totals['block_eighths'])}")
    if totals["falls"]:
        print(f"  slice's reset: phases from {totals['low']:.3f} to {totals['high']:.3f} ns after the rising edge, "
              f"in eighths of the period:{''.join(f' {count}' for count in totals['eighths'])}")
    verdict = "FAIL" if problems else "PASS"
    gates = max(totals["gates"]) if totals["gates"] else 0
    print(f"reset phase {args.corner}: {verdict} {totals['checked']} resets, {known} registers checked at each, "
          f"{gates} clock gates watched, {totals['violations']} timing-check violations, {totals['mismatches']} registers "
          f"off their reset value, {totals['unknown']} unknown gate outputs, {len(args.seeds)} seeds")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
