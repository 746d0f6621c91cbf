#!/usr/bin/env python3
import argparse
import math
import re
import sys

FIGURES = {
    "input": (("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")),
    "output": (("late clock-to-output", "rise"), ("late clock-to-output", "fall"),
               ("early clock-to-output", "rise"), ("early clock-to-output", "fall")),
}


class Unreadable(Exception):
    pass


# WRAPPER
# The model is timed as one cell under a top whose ports are the level's own, copied from the
# layout's netlist
def write_wrapper(netlist, module, out):
    text = open(netlist).read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);\s*\n" % re.escape(module), text, re.S | re.M)
    if not header:
        raise Unreadable(f"{netlist}: no header of module {module}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = []
    for line in text[header.end():].splitlines():
        match = re.fullmatch(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;\s*", line)
        if not match:
            break
        declarations.append(line.strip())
    declared = [line.split()[-1].rstrip(";") for line in declarations]
    if sorted(declared) != sorted(ports):
        raise Unreadable(f"{netlist}: {len(ports)} ports in the header of {module}, {len(declared)} declared after it")
    with open(out, "w") as file:
        file.write(f"module {module}_model ({', '.join(ports)});\n")
        for line in declarations:
            file.write(f"  {line}\n")
        file.write(f"  {module} u_model ({', '.join(f'.{port}({port})' for port in ports)});\n")
        file.write("endmodule\n")


# FACTS
def number(word):
    if word == "INF":
        return math.inf
    if word == "-INF":
        return -math.inf
    return float(word)


def read_facts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    facts = {"ports": {}, "clock": {}}
    ended = False
    for index, line in enumerate(lines, 1):
        words = line.split()
        try:
            if ended:
                raise ValueError
            if len(words) == 2 and words[0] in ("level", "corner", "source"):
                facts[words[0]] = words[1]
            elif len(words) == 2 and words[0] == "period":
                facts["period"] = float(words[1])
            elif len(words) == 6 and words[0] in FIGURES:
                facts["ports"][words[1]] = (words[0], [number(word) for word in words[2:]])
            elif len(words) == 4 and words[0] == "clock":
                facts["clock"][words[1]] = (float(words[2]), float(words[3]))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{index}: unparsed line: {line}")
    missing = [key for key in ("level", "corner", "source", "period") if key not in facts]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)} line")
    if not ended:
        raise Unreadable(f"{path}: cut short, no end line")
    if not facts["ports"]:
        raise Unreadable(f"{path}: no ports")
    return facts


# Setup is the period less the slack from a port at 0 ns, hold the negated hold slack, and
# clock-to-output the arrival at the port
def figures(direction, values, period):
    if direction == "input":
        late = [period - value if math.isfinite(value) else None for value in values[:2]]
        early = [-value if math.isfinite(value) else None for value in values[2:]]
        return late + early
    return [value if math.isfinite(value) else None for value in values]


# COMPARISON
def compare(flat, model, tolerance_ps, tolerance_pct, lines):
    failed = 0
    worst = {}
    untimed = 0
    corner = flat["corner"]
    label = f"{flat['level']} {corner}"
    if model["period"] != flat["period"]:
        lines.append(f"FAIL  {label}: the model was timed at {model['period']} ns, the layout at {flat['period']} ns")
        failed += 1
    for name in sorted(set(flat["ports"]) | set(model["ports"])):
        if name not in model["ports"] or name not in flat["ports"]:
            side = "model" if name not in model["ports"] else "layout"
            lines.append(f"FAIL  {label} {name}: no such port in the {side}")
            failed += 1
            continue
        direction, flat_values = flat["ports"][name]
        model_direction, model_values = model["ports"][name]
        if model_direction != direction:
            lines.append(f"FAIL  {label} {name}: {direction} in the layout, {model_direction} in the model")
            failed += 1
            continue
        for (kind, edge), flat_figure, model_figure in zip(
                FIGURES[direction], figures(direction, flat_values, flat["period"]),
                figures(direction, model_values, model["period"])):
            if flat_figure is None and model_figure is None:
                untimed += 1
                continue
            if flat_figure is None or model_figure is None:
                where = "the model has no arc" if model_figure is None else "the layout has no path"
                lines.append(f"FAIL  {label} {name} {kind} {edge}: {where}")
                failed += 1
                continue
            difference = model_figure - flat_figure
            limit = max(tolerance_ps / 1000, tolerance_pct / 100 * abs(flat_figure))
            if abs(difference) > limit:
                lines.append(f"FAIL  {label} {name} {kind} {edge}: model {model_figure:.4f} ns, layout "
                             f"{flat_figure:.4f} ns, {1000 * difference:+.1f} ps (at most {1000 * limit:.1f})")
                failed += 1
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, f"{name} {edge}", flat_figure)
    return failed, worst, untimed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--tolerance-ps", type=float, default=20.0)
    check.add_argument("--tolerance-pct", type=float, default=2.0)
    check.add_argument("--report", required=True)
    check.add_argument("facts", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "wrapper":
        try:
            write_wrapper(arguments.netlist, arguments.module, arguments.out)
        except (Unreadable, OSError) as error:
            print(f"FAIL  {error}")
            return 1
        return 0

    lines = []
    failed = 0
    sessions = {}
    for path in arguments.facts:
        try:
            facts = read_facts(path)
        except Unreadable as error:
            lines.append(f"FAIL  {error}")
            failed += 1
            continue
        key = (facts["level"], facts["corner"], facts["source"])
        if key in sessions:
            lines.append(f"FAIL  {path}: a second {' '.join(key)} session")
            failed += 1
        sessions[key] = facts

    summary = []
    clocks = []
    for level, corner in sorted({key[:2] for key in sessions}):
        flat = sessions.get((level, corner, "layout"))
        model = sessions.get((level, corner, "model"))
        if not flat or not model:
            lines.append(f"FAIL  {level} {corner}: no {'model' if flat else 'layout'} session to compare with")
            failed += 1
            continue
        count, worst, untimed = compare(flat, model, arguments.tolerance_ps, arguments.tolerance_pct, lines)
        failed += count
        for kind, (difference, where, flat_figure) in sorted(worst.items()):
            summary.append(f"{level:<9} {corner:<5} {kind:<22} {1000 * difference:+8.1f} ps  "
                           f"{where} ({flat_figure:.3f} ns in the layout)")
        lines.append(f"{'FAIL' if count else 'PASS'}  {level} {corner}: {count} figures out of tolerance, "
                     f"{untimed} untimed in both")
        if flat["clock"]:
            low = min(value[0] for value in flat["clock"].values())
            high = max(value[1] for value in flat["clock"].values())
            clocks.append(f"{level:<9} {corner:<5} {len(flat['clock']):>5}  {low:8.3f} {high:8.3f} {high - low:8.3f}")

    report = [f"Liberty model against flat timing of the layout, tolerance the larger of "
              f"{arguments.tolerance_ps:g} ps and {arguments.tolerance_pct:g}%", "",
              "Level     Corner Figure                 Largest difference (model less layout)"] + summary + [
              "", "Clock at the registers behind the ports in the layout, midway between early and late (ns)",
              "Level     Corner Ports  Earliest   Latest   Spread"] + clocks + [""] + lines
    report.append(f"model check: {'FAIL' if failed else 'PASS'} ({failed} failures)")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")

    # The report holds every failure, the log the first few of each session
    shown = {}
    for line in report:
        session = " ".join(line.split()[1:3]) if line.startswith("FAIL  fw_") and ":" not in line.split()[2] else None
        shown[session] = shown.get(session, 0) + 1
        if session is None or shown[session] <= 5:
            print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
