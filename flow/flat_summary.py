#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

from pending import read_keys, slack_key
from summary import Unreadable, finish, input_files, unreadable

# Path groups of the timer and the sign-off check that each belongs to
CHECKS = {
    ("max", "asynchronous"): "recovery",
    ("min", "asynchronous"): "removal",
    ("max", "gated clock"): "gating",
    ("min", "gated clock"): "gating",
}
GROUPS = ["hdr in", "hdr out", "east in", "east out", "scan in", "scan out"]
# Scan ports are judged while shifting only. In func the SDC holds scan_en low, so no scan data is
# captured, though the timer still times the chains' wires.
SCAN_MODES = ["shift"]
TOLERANCE = 1e-4


def number(text):
    if text == "none":
        return None
    value = float(text)
    return value if math.isfinite(value) else None


# SESSION FACTS
def read_facts(path):
    facts = {"sdc": [], "references": {}, "ports": [], "worst": {}, "tns": {}}
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("corner", "mode") and len(words) == 2:
                facts[key] = words[1]
            elif key in ("period", "unannotated") and len(words) == 2:
                facts[key] = float(words[1])
            elif key in ("worst", "tns") and len(words) == 3:
                facts[key][words[1]] = float(words[2])
            elif key == "sdc":
                facts["sdc"].append(words[1:])
            elif key == "input" and len(words) == 3:
                facts.setdefault("inputs", {})[words[1]] = words[2]
            elif key == "reference" and len(words) == 7:
                facts["references"][words[1]] = {
                    "flops": int(words[2]), "early": float(words[3]), "late": float(words[4]),
                    "pin_early": float(words[5]), "pin_late": float(words[6])}
            elif key == "sdc_reference" and len(words) == 4:
                facts["sdc_reference"] = {"pin": words[1], "early": float(words[2]), "late": float(words[3])}
            elif key == "port" and len(words) == 12:
                values = [number(word) for word in words[4:]]
                facts["ports"].append({"slice": words[1], "name": words[2], "direction": words[3],
                                       "arrival_max": values[0:2], "arrival_min": values[2:4],
                                       "required_max": values[4:6], "required_min": values[6:8]})
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line.strip()}")
    for key in ("corner", "mode", "period", "unannotated", "sdc_reference", "inputs"):
        if key not in facts:
            raise Unreadable(f"{path}: no {key}")
    for side in ("max", "min"):
        if side not in facts["worst"] or side not in facts["tns"]:
            raise Unreadable(f"{path}: no {side} slack")
    if "top" not in facts["references"] or len(facts["references"]) < 2 or not facts["ports"]:
        raise Unreadable(f"{path}: no clock reference or slice port")
    facts["uncertainty"] = {}
    for call in facts["sdc"]:
        if call[0] != "set_clock_uncertainty":
            continue
        if len(call) != 4 or call[1] not in ("-setup", "-hold"):
            raise Unreadable(f"{path}: unread uncertainty {' '.join(call)}")
        facts["uncertainty"][call[1][1:]] = float(call[2])
    if set(facts["uncertainty"]) != {"setup", "hold"}:
        raise Unreadable(f"{path}: the SDC set no setup and hold uncertainty")
    return facts


# FAILING ENDPOINTS
def read_endpoints(path):
    failing = []
    side = group = None
    for line_number, line in enumerate(open(path), 1):
        text = line.strip()
        heading = re.match(r"^(max|min)_delay/(setup|hold) group (.+)$", text)
        row = re.match(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$", text)
        if heading:
            side, group = heading.group(1), heading.group(3)
        elif row and side:
            slack = float(row.group(5))
            if row.group(6) == "VIOLATED":
                slack = min(slack, -0.0001)
            failing.append({"side": side, "group": group, "endpoint": row.group(1), "slack": slack,
                            "check": CHECKS.get((side, group), "setup" if side == "max" else "hold")})
        elif not text or text == "No paths found." or text.startswith("---") or \
                re.match(r"^(Endpoint|Required|\s*Required)\b", text) or text.split() == ["Required", "Actual"]:
            continue
        else:
            raise Unreadable(f"{path}:{line_number}: unparsed line: {text}")
    return failing


def worst_paths(path):
    paths = []
    for block in open(path).read().split("Startpoint: ")[1:]:
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not kind or not slack:
            raise Unreadable(f"{path}: unparsed path from {block.split()[0]}")
        paths.append((kind.group(1), float(slack.group(1)), block.split()[0], end.group(1)))
    return paths


# BUDGETS
def read_budgets(path):
    config = tomllib.load(open(path, "rb"))
    entries = []
    if "include" in config:
        entries += tomllib.load(open(config["include"], "rb")).get("timing", {}).get("port", [])
    entries += config.get("timing", {}).get("port", [])
    if not entries:
        raise Unreadable(f"{path}: no [[timing.port]] entries")
    return entries


def budget(entries, port, direction, mode, period):
    root = port.split("[")[0]
    kind = "input" if direction == "input" else "output"
    for entry in entries:
        if not (fnmatch.fnmatchcase(root, entry["name"]) or fnmatch.fnmatchcase(port, entry["name"])):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if f"{kind}_ns" in entry:
            return tuple(entry[f"{kind}_ns"])
        if f"{kind}_pct" in entry:
            return tuple(value * period / 100 for value in entry[f"{kind}_pct"])
    raise Unreadable(f"no {kind} budget for slice port {port} in mode {mode}")


def finite(values):
    return [value for value in values if value is not None]


# The top's use of each slice port against the slice's budget. As in the slice's own timing, an input
# counts from the late clock at its reference flop and an output's required time from the early one.
# The mean over the copy's flops stands in for that flop.
def judge_ports(facts, entries):
    period = facts["period"]
    setup = facts["uncertainty"]["setup"]
    hold = facts["uncertainty"]["hold"]
    rows = {}
    for port in facts["ports"]:
        if port["name"] == "clk":
            continue
        reference = facts["references"].get(port["slice"])
        if reference is None:
            raise Unreadable(f"no clock reference for {port['slice']}")
        root = port["name"].split("[")[0]
        side = "in" if port["direction"] == "input" else "out"
        if root.startswith("scan") or root == "test_mode":
            group = f"scan {side}"
        elif root.startswith("hdr"):
            group = f"hdr {side}"
        else:
            group = f"east {side}"
        low, high = budget(entries, port["name"], port["direction"], facts["mode"], period)
        row = rows.setdefault((port["slice"], group), {"ports": 0, "late": None, "early": None, "untimed": []})
        row["ports"] += 1
        if port["direction"] == "input":
            late = finite(port["arrival_max"])
            early = finite(port["arrival_min"])
            used = max(late) - reference["late"] if late else None
            margin = min(early) - reference["early"] - low if early else None
        else:
            late = finite(port["required_max"])
            early = finite(port["required_min"])
            used = period + reference["early"] - setup - min(late) if late else None
            margin = reference["late"] + hold - low - max(early) if early else None
        if used is None and margin is None:
            row["untimed"].append(port["name"])
        if used is not None and (row["late"] is None or used - high > row["late"][0] - row["late"][1]):
            row["late"] = (used, high, port["name"])
        if margin is not None and (row["early"] is None or margin < row["early"][0]):
            row["early"] = (margin, port["name"])
    return rows


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("facts", nargs="+")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    try:
        entries = read_budgets(args.budgets)
        corner_names = {corner["role"]: corner["name"] for corner in
                        tomllib.load(open(args.corners, "rb")).get("corner", [])}
        keys = read_keys(args.pending)
        sessions = []
        for path in args.facts:
            facts = read_facts(path)
            stem = path[:-len(".facts")]
            facts["failing"] = read_endpoints(stem + ".endpoints")
            facts["paths"] = worst_paths(stem + ".paths")
            if facts["corner"] not in corner_names:
                raise Unreadable(f"{args.corners}: no corner with the role {facts['corner']}")
            facts["corner_name"] = corner_names[facts["corner"]]
            facts["rows"] = judge_ports(facts, entries)
            sessions.append(facts)
    except (Unreadable, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        return unreadable(args.report, "flat timing", error)

    say("Flat timing of fw_top with every slice copy from its own netlist and parasitics")
    say("")
    for name, path in input_files(sessions):
        say(f"{name:<14} {path}")
    say("")
    say(f"{'corner':<16} {'mode':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
        f"{'failing':>8} {'unannotated':>12}")
    for facts in sessions:
        say(f"{facts['corner_name']:<16} {facts['mode']:<6} {facts['worst']['max']:>10.3f} {facts['tns']['max']:>10.3f} "
            f"{facts['worst']['min']:>9.3f} {facts['tns']['min']:>9.3f} {len(facts['failing']):>8d} "
            f"{int(facts['unannotated']):>12d}")
    say("")
    say("Slack in ns, from the worst slack and total negative slack of each session. Failing counts the")
    say("endpoints with negative slack; unannotated counts the drivers whose nets the parasitics miss.")

    say("")
    say("SLACK")
    for facts in sessions:
        for side in ("max", "min"):
            failing = [end for end in facts["failing"] if end["side"] == side]
            if facts["worst"][side] < 0 and not failing:
                failures.append(f"{facts['corner']} {facts['mode']} {side}: worst slack "
                                f"{facts['worst'][side]:.3f} ns but no failing endpoint was listed")
            by_check = {}
            for end in failing:
                by_check.setdefault(end["check"], []).append(end)
            for check, ends in sorted(by_check.items()):
                worst = min(ends, key=lambda end: end["slack"])
                item = f"{check}/{facts['mode']}/{facts['corner_name']}"
                summary = (f"fw_top {item}: {len(ends)} endpoints, worst {worst['slack']:.3f} ns at "
                           f"{worst['endpoint']}")
                key = slack_key(keys, "fw_top", item)
                if key:
                    say(f"OPEN  {summary}, pending as {key}")
                else:
                    say(f"FAIL  {summary}, not in {args.pending}")
                    failures.append(summary)
            if not failing and facts["worst"][side] >= 0:
                check = "setup" if side == "max" else "hold"
                say(f"PASS  fw_top {check}/{facts['mode']}/{facts['corner_name']}: worst "
                    f"{facts['worst'][side]:.3f} ns")
    if not Path(args.pending).exists():
        say(f"note: {args.pending} does not exist, so no miss is pending")

    say("")
    say("WORST PATHS")
    for facts in sessions:
        worst = [next(path for path in facts["paths"] if path[0] == kind) for kind in ("max", "min")
                 if any(path[0] == kind for path in facts["paths"])]
        for kind, slack, start, end in worst:
            say(f"{facts['corner_name']:<16} {facts['mode']:<6} {kind}  {slack:>7.3f}  {start} -> {end}")
    say("Full paths: the .paths file of each session beside this report.")

    say("")
    say("SLICE PORT BUDGETS")
    say("Late: the latest arrival at a slice input, or the time that the top needs before its capture edge")
    say("at a slice output, counted from the slice's clock reference as its own timing counts it (mean late")
    say("clock at the copy's flops for inputs, mean early clock for outputs). Early margin: the earliest")
    say("input arrival after the early reference, or the slack of the top's hold need at an output against")
    say("the late reference, less the slice's minimum budget. Both in ns.")
    say("")
    say(f"{'corner':<16} {'mode':<6} {'slice':<9} {'group':<9} {'timed':>7} {'late':>7} {'budget':>7} "
        f"{'early':>7}  verdict  worst port")
    for facts in sessions:
        for slice_name in sorted(set(facts["references"]) - {"top"}):
            for group in GROUPS:
                row = facts["rows"].get((slice_name, group))
                if row is None:
                    continue
                timed = row["ports"] - len(row["untimed"])
                late = f"{row['late'][0]:7.3f} {row['late'][1]:7.3f}" if row["late"] else "   none        "
                early = f"{row['early'][0]:7.3f}" if row["early"] else "   none"
                verdict = "ok"
                if row["late"] and row["late"][0] > row["late"][1] + TOLERANCE:
                    verdict = "OVER"
                if row["early"] and row["early"][0] < -TOLERANCE:
                    verdict = "OVER" if verdict == "OVER" else "EARLY"
                if row["late"] is None and group in ("hdr in", "hdr out", "east in", "east out"):
                    verdict = "UNTIMED"
                if group.startswith("scan") and facts["mode"] not in SCAN_MODES:
                    verdict = "-"
                worst = row["late"][2] if row["late"] else "-"
                say(f"{facts['corner_name']:<16} {facts['mode']:<6} {slice_name:<9} {group:<9} "
                    f"{timed:>3d}/{row['ports']:<3d} {late} {early}  {verdict:<7}  {worst}")
                if verdict not in ("ok", "-"):
                    failures.append(f"{facts['corner']} {facts['mode']} {slice_name} {group}: {verdict}")
    say(f"Scan groups are judged in {', '.join(SCAN_MODES)} only ('-'), since scan_en is held low otherwise.")
    say("")
    say("Ports without a timed path at the top (constants, straps and unread outputs):")
    untimed = {}
    for facts in sessions:
        for (slice_name, group), row in facts["rows"].items():
            for name in row["untimed"]:
                untimed.setdefault((slice_name, name), []).append(f"{facts['corner']}/{facts['mode']}")
    for (slice_name, name), where in sorted(untimed.items()):
        say(f"  {slice_name}/{name}: {', '.join(where)}")

    say("")
    say("CLOCK REFERENCES")
    say("Mean early and late clock arrival at each level's flops, and the late arrival at its clock pin, in ns.")
    say(f"{'corner':<16} {'mode':<6} {'level':<9} {'flops':>6} {'early':>7} {'late':>7} {'clk pin':>8}")
    for facts in sessions:
        for level, reference in sorted(facts["references"].items()):
            say(f"{facts['corner_name']:<16} {facts['mode']:<6} {level:<9} {reference['flops']:>6d} "
                f"{reference['early']:7.3f} {reference['late']:7.3f} {reference['pin_late']:8.3f}")
    say("")
    say("The top's SDC, read flat, counts its port delays from the flop nearest the mean of all flops, the")
    say("slices' included. Sign-off of fw_top counts them from the mean of the top's own flops, so its hdr")
    say("inputs arrive later there by the difference of the late arrivals below.")
    for facts in sessions:
        chosen = facts["sdc_reference"]
        own = facts["references"]["top"]
        say(f"{facts['corner_name']:<16} {facts['mode']:<6} flat reference {chosen['late']:.3f} ns late at "
            f"{chosen['pin']}, top's own flops {own['late']:.3f} ns, difference {own['late'] - chosen['late']:+.3f} ns")

    return finish(args.report, lines, failures, "PASS  no unlisted negative slack, every slice port within its budget")


if __name__ == "__main__":
    sys.exit(main())
