#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import zlib
import struct
from pathlib import Path

import numpy

BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*")
TREE_MASTER = re.compile(r"^sg13g2_(buf|inv)_")
GATE_MASTER = re.compile(r"^sg13g2_slgcp_")
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
UNITS_PF = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# PARASITICS
class Spef:
    def __init__(self, path):
        self.path = str(path)
        self.names = {}
        self.total = {}
        self.raw = {}
        self.pin_net = {}
        self.port_net = {}
        self.scale = None
        self.read()
        self.resolve_couplings()

    def name(self, token):
        return unescape(self.names.get(token, token))

    def read(self):
        section = "header"
        net = None
        try:
            handle = open(self.path)
        except OSError as error:
            raise Unreadable(f"{self.path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in UNITS_PF:
                        raise Unreadable(f"{self.path}:{number}: unparsed capacitance unit: {line.strip()}")
                    self.scale = float(words[1]) * UNITS_PF[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET" and len(words) == 3:
                    net = self.name(words[1])
                    self.total[net] = float(words[2])
                    self.raw[net] = []
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = key
                elif key == "*END" and net is not None:
                    net = None
                    section = "between"
                elif section == "header" and re.match(r"^\*[A-Z_]+$", key):
                    continue
                elif section == "names" and key.startswith("*") and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "ports" and not key.startswith("*") and len(words) >= 2:
                    continue
                elif section == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                    pin = words[1]
                    if key == "*I":
                        if ":" not in pin:
                            raise Unreadable(f"{self.path}:{number}: instance pin without a pin: {line.strip()}")
                        head, tail = pin.rsplit(":", 1)
                        self.pin_net[self.name(head) + ":" + tail] = net
                    else:
                        self.port_net[self.name(pin)] = net
                elif section == "*CAP" and len(words) == 3 and words[0].isdigit():
                    continue
                elif section == "*CAP" and len(words) == 4 and words[0].isdigit():
                    self.raw[net].append((words[1], words[2], float(words[3])))
                elif section == "*RES" and len(words) == 4 and words[0].isdigit():
                    continue
                else:
                    raise Unreadable(f"{self.path}:{number}: unparsed line: {line.strip()[:120]}")
        if net is not None:
            raise Unreadable(f"{self.path} ends inside net {net}")
        if self.scale is None:
            raise Unreadable(f"{self.path}: no *C_UNIT line")
        if not self.total:
            raise Unreadable(f"{self.path}: no *D_NET section")

    def node_net(self, node):
        if ":" in node:
            head, tail = node.rsplit(":", 1)
            head = self.name(head)
            net = self.pin_net.get(head + ":" + tail)
            if net is None and head in self.total:
                net = head
            return net
        name = self.name(node)
        return self.port_net.get(name, name if name in self.total else None)

    # Each coupling capacitor stands in both nets' sections, so a net's own section gives its
    # coupling in full and the other node names the aggressor
    def resolve_couplings(self):
        self.coupling = {}
        self.aggressors = {}
        for net, entries in self.raw.items():
            coupling = 0.0
            aggressors = {}
            resolved = []
            for first, second, value in entries:
                one, other = self.node_net(first), self.node_net(second)
                if one != net:
                    one, other = other, one
                if one != net or other is None:
                    raise Unreadable(f"{self.path}: coupling {first} {second} in {net} names no net of the file")
                value *= self.scale
                coupling += value
                resolved.append((other, value))
                if value > 0:
                    aggressors[other] = aggressors.get(other, 0.0) + value
            self.coupling[net] = coupling
            self.aggressors[net] = aggressors
            self.raw[net] = resolved
            self.total[net] *= self.scale

    def share(self, net):
        total = self.total[net]
        return self.coupling[net] / total if total > 0 else 0.0

    def top_aggressors(self, net, count=3):
        ranked = sorted(self.aggressors[net].items(), key=lambda item: -item[1])
        return ranked[:count]


def aggressor_text(spef, net, count=3):
    return ", ".join(f"{name} {value * 1000:.2f} fF" for name, value in spef.top_aggressors(net, count)) or "none"


# LAYOUT
class Def:
    def __init__(self, path, wired_rules=False):
        self.path = str(path)
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.rules = {}
        self.regions = {}
        self.tracks = {}
        self.wired_rules = wired_rules
        self.read()
        self.pins_of = {}
        for net, record in self.nets.items():
            for instance, pin in record["conns"]:
                self.pins_of.setdefault(instance, {})[pin] = net

    def read(self):
        section = None
        statement = []
        try:
            handle = open(self.path)
        except OSError as error:
            raise Unreadable(f"{self.path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] == "TRACKS" and len(words) >= 9:
                        self.tracks.setdefault(words[8], {})[words[1]] = int(words[6])
                    elif words[0] in ("COMPONENTS", "NETS", "PINS", "NONDEFAULTRULES", "REGIONS"):
                        section = words[0]
                        statement = []
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    self.take(section, statement)
                    statement = []
        if self.units is None or self.die is None:
            raise Unreadable(f"{self.path}: no UNITS or DIEAREA")
        if not self.components or not self.nets:
            raise Unreadable(f"{self.path}: no COMPONENTS or NETS section")

    def take(self, section, words):
        if words[0] != "-":
            raise Unreadable(f"{self.path}: unparsed {section} statement: {' '.join(words[:12])}")
        name = unescape(words[1])
        if section == "COMPONENTS":
            place = None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED") and words[at + 1] == "(":
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    break
            self.components[name] = (words[2], place)
        elif section == "NETS":
            self.take_net(name, words)
        elif section == "NONDEFAULTRULES":
            layers = {}
            for at, word in enumerate(words):
                if word == "LAYER":
                    values = dict(zip(words[at + 2:at + 6:2], words[at + 3:at + 7:2]))
                    layers[words[at + 1]] = (int(values["WIDTH"]), int(values["SPACING"]))
            self.rules[name] = layers
        elif section == "REGIONS":
            numbers = []
            for word in words[2:]:
                if word == "+":
                    break
                if re.match(r"^-?\d+$", word):
                    numbers.append(int(word))
            self.regions[name] = [tuple(numbers[at:at + 4]) for at in range(0, len(numbers), 4)]

    def take_net(self, name, words):
        record = {"conns": [], "use": "SIGNAL", "rule": None, "wires": []}
        at = 2
        while words[at] == "(":
            record["conns"].append((unescape(words[at + 1]), words[at + 2]))
            at += 4
        routed = None
        while at < len(words) and words[at] != ";":
            if words[at] == "+" and words[at + 1] == "USE":
                record["use"] = words[at + 2]
                at += 3
            elif words[at] == "+" and words[at + 1] == "NONDEFAULTRULE":
                record["rule"] = words[at + 2]
                at += 3
            elif words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = at + 1
                at += 2
                while at < len(words) and words[at] not in ("+", ";"):
                    at += 1
            else:
                at += 1
        if routed is not None and self.wired_rules and record["rule"]:
            record["wires"] = self.wires(name, words[routed:at])
        self.nets[name] = record

    # Segments of a ROUTED statement as (layer, x0, y0, x1, y1, tapered)
    def wires(self, name, words):
        segments = []
        layer = previous = None
        tapered = False
        at = 0
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer, previous, tapered = words[at + 1], None, False
                at += 2
            elif word == "TAPER":
                tapered = True
                at += 1
            elif word in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                tapered = tapered or word == "TAPERRULE"
                at += 2
            elif word == "(":
                x = previous[0] if words[at + 1] == "*" else int(words[at + 1])
                y = previous[1] if words[at + 2] == "*" else int(words[at + 2])
                if layer is None:
                    raise Unreadable(f"{self.path}: net {name} has a point after a via")
                if previous is not None:
                    segments.append((layer, previous[0], previous[1], x, y, tapered))
                previous = (x, y)
                at = words.index(")", at) + 1
            elif word == "RECT":
                at = words.index(")", at) + 1
            elif word == "VIRTUAL":
                previous = (int(words[at + 2]), int(words[at + 3]))
                at = words.index(")", at) + 1
            else:
                layer = None
                at += 1
        return segments

    def master(self, instance):
        return self.components[instance][0] if instance in self.components else None

    def driver_input(self, net, pins=("X", "Y")):
        for instance, pin in self.nets[net]["conns"]:
            if pin in pins and BUFFER_MASTER.match(self.master(instance) or ""):
                return self.pins_of[instance].get("A")
        return None

    # Nets reached from the start nets through buffers, inverters and delay cells, input A onward
    def tree(self, starts):
        found = []
        frontier = list(starts)
        while frontier:
            net = frontier.pop(0)
            if net in found:
                continue
            found.append(net)
            for instance, pin in self.nets[net]["conns"]:
                if pin == "A" and BUFFER_MASTER.match(self.master(instance) or ""):
                    frontier += [self.pins_of[instance][out] for out in ("X", "Y") if out in self.pins_of[instance]]
        return found

    def port_net(self, port):
        for net, record in self.nets.items():
            if ("PIN", port) in record["conns"]:
                return net
        return None

    def macro_boxes(self, sizes):
        boxes = {}
        for name, (master, place) in self.components.items():
            if master not in sizes:
                continue
            if place is None or place[2] not in ("N", "S", "FN", "FS"):
                raise Unreadable(f"{self.path}: macro {name} is unplaced or turned ({place})")
            width, height = sizes[master]
            boxes[name] = (place[0], place[1], place[0] + width, place[1] + height)
        return boxes


# TECHNOLOGY
def read_lef(paths, units):
    layers = {}
    sizes = {}
    for path in paths:
        layer = macro = None
        table = False
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer, table = words[1], False
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (layer, macro):
                    layer = macro = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    layers[layer] = {}
                elif layer in layers:
                    values = layers[layer]
                    if words[0] == "DIRECTION":
                        values["direction"] = words[1]
                    elif words[0] == "WIDTH" and not table and "width" not in values:
                        values["width"] = round(float(words[1]) * units)
                    elif words[0] == "SPACINGTABLE":
                        table = True
                    elif words[0] == "WIDTH" and table and "spacing" not in values:
                        values["spacing"] = round(float(words[2]) * units)
                    elif words[0] == "SPACING" and not table and "spacing" not in values:
                        values["spacing"] = round(float(words[1]) * units)
    return layers, sizes


# CROSSTALK TIMING
def read_facts(path):
    facts = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        key, _, value = line.partition(" ")
        facts[key] = value
    needed = ("corner", "mode", "late_factor", "early_factor", "top_spef", "slice_spef", "slices", "unannotated",
              "worst", "side", "window", "complete")
    missing = [key for key in needed if key not in facts]
    if missing:
        raise Unreadable(f"{path} could not be read: no {', '.join(missing)}")
    for line in lines:
        if line.startswith(("worst ", "tns ")):
            key, side, value = line.split()
            facts[f"{key}_{side}"] = float(value)
    for key in ("worst_max", "worst_min"):
        if key not in facts:
            raise Unreadable(f"{path} could not be read: no {key.replace('_', ' ')}")
    facts["slices"] = facts["slices"].split()
    return facts


def read_checks(path):
    try:
        checks = json.loads(Path(path).read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path} could not be read: {error}")
    for check in checks:
        for key in ("startpoint", "endpoint", "slack", "source_path"):
            if key not in check:
                raise Unreadable(f"{path}: a path without {key}")
        check["slack"] *= 1e9
    return checks


# Driven nets of a path by part. The clock nets that launch and capture share are left out, since
# pessimism removal takes back the difference between their late and early delays.
def path_nets(check):
    parts = {}
    for part in ("source_clock_path", "source_path", "target_clock_path"):
        nets = []
        for point in check.get(part, []):
            if "capacitance" not in point:
                continue
            net = point.get("net", point["pin"] if "/" not in point["pin"] else None)
            if net and net not in nets:
                nets.append(net)
        parts[part] = nets
    common = set(parts["source_clock_path"]) & set(parts["target_clock_path"])
    victims = []
    for part, role in (("source_clock_path", "launch"), ("source_path", "data"), ("target_clock_path", "capture")):
        victims += [(role, net) for net in parts[part] if net not in common]
    return victims, len(common)


def net_level(net, slices):
    for slice_name in slices:
        if net.startswith(slice_name + "/"):
            return "fw_slice", net[len(slice_name) + 1:]
    return "fw_top", net


class SpefCache:
    def __init__(self):
        self.files = {}

    def get(self, path):
        if path not in self.files:
            self.files[path] = Spef(path)
        return self.files[path]


def victim_lines(checks, facts, cache):
    spefs = {"fw_top": cache.get(facts["top_spef"]), "fw_slice": cache.get(facts["slice_spef"])}
    lines = []
    victims = {}
    for check in checks:
        status = "FAIL" if check["slack"] < 0 else "NEAR"
        lines.append(f"PATH  {facts['name']} {check['slack']:+.3f} {check['startpoint']} -> {check['endpoint']}  {status}")
        nets, common = path_nets(check)
        for role in ("launch", "data", "capture"):
            names = [net for kind, net in nets if kind == role]
            if names:
                lines.append(f"    {role:8s} {' '.join(names)}")
            for net in names:
                level, local = net_level(net, facts["slices"])
                if local not in spefs[level].total:
                    raise Unreadable(f"net {net} of a path is not in {spefs[level].path}")
                victims[net] = (spefs[level], local)
        if common:
            lines.append(f"    ({common} clock nets shared by launch and capture left out)")
    lines += ["", f"VICTIMS  {facts['name']}: {len(victims)} nets on these paths, by coupling capacitance",
              f"    {'Net':52s} {'Total fF':>9s} {'Coupling':>9s}  Top aggressors"]
    for net, (spef, local) in sorted(victims.items(), key=lambda item: -item[1][0].coupling[item[1][1]]):
        lines.append(f"    {net:52s} {spef.total[local] * 1000:9.2f} {spef.share(local) * 100:8.1f}%  "
                     f"{aggressor_text(spef, local)}")
    return lines


def timing(args):
    sessions = []
    for session in args.sessions:
        once = read_facts(f"{args.dir}/crosstalk_{session}_once.facts")
        bound = read_facts(f"{args.dir}/crosstalk_{session}_bound.facts")
        if (once["late_factor"], once["early_factor"]) != ("1", "1"):
            raise Unreadable(f"{session}: the once session has factors {once['late_factor']}/{once['early_factor']}")
        prefix = f"{args.dir}/crosstalk_{session}_bound"
        window = read_checks(prefix + ".window.json")
        sessions.append((session, once, bound, window))

    cache = SpefCache()
    report = []
    summary = []
    misses = []
    report.append(f"{'Corner':7s} {'Mode':8s} {'Setup once':>11s} {'Setup bound':>12s} {'Hold once':>10s} "
                  f"{'Hold bound':>11s}  Bar")
    for session, once, bound, window in sessions:
        side = bound["side"]
        name = "setup" if side == "max" else "hold"
        worst = bound[f"worst_{side}"]
        failing = sum(1 for check in window if check["slack"] < 0)
        verdict = "ok" if worst >= 0 else "MISSED"
        if worst < 0:
            misses.append(f"{name} {bound['corner']} {bound['mode']} {worst:+.3f} ns ({failing} ends)")
        report.append(f"{bound['corner']:7s} {bound['mode']:8s} {once['worst_max']:+11.3f} {bound['worst_max']:+12.3f} "
                      f"{once['worst_min']:+10.3f} {bound['worst_min']:+11.3f}  {name} {worst:+.3f} {verdict}")
        summary.append(f"{name} {bound['corner']} {bound['mode']} {worst:+.3f}")
    report.append("")
    report.append(f"Late parasitics with coupling x{sessions[0][2]['late_factor']}, early x{sessions[0][2]['early_factor']};"
                  " 'once' is x1 on both sides. Slack in ns.")
    for session, once, bound, window in sessions:
        report.append(f"Parasitics of {session}: top {bound['top_spef']}, slice {bound['slice_spef']}; "
                      f"{bound['unannotated']} drivers unannotated")
    report.append("")

    for session, once, bound, window in sessions:
        side = bound["side"]
        name = "setup" if side == "max" else "hold"
        failing = sum(1 for check in window if check["slack"] < 0)
        report.append(f"PATHS  {name} {bound['corner']} {bound['mode']}: {failing} failing, "
                      f"{len(window) - failing} within {bound['window']} ns of the bar")
        bound["name"] = f"{name} {bound['corner']} {bound['mode']}"
        report += victim_lines(window, bound, cache) + [""]

    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(sessions) + 1]))
    if misses:
        print(f"FAIL  crosstalk bound: {'; '.join(misses)} (report {args.report})")
        return 1
    print(f"PASS  crosstalk bound: {'; '.join(summary)} (report {args.report})")
    return 0


# SELF-TEST PARASITICS
# The first clk path outside the window gets its data nets' coupling raised in copies of both files
def raise_coupling(args):
    facts = read_facts(args.facts)
    prefix = args.facts[:-len(".facts")]
    margin = [check for check in read_checks(prefix + ".margin.json") if check["path_group"] == "clk"]
    if not margin:
        raise Unreadable(f"{prefix}.margin.json holds no path of clk outside the window")
    check = min(margin, key=lambda check: check["slack"])
    victims, _ = path_nets(check)
    chosen = {"fw_top": set(), "fw_slice": set()}
    for role, net in victims:
        if role == "data":
            level, local = net_level(net, facts["slices"])
            chosen[level].add(local)
    for level, source, target in (("fw_top", facts["top_spef"], args.top_out),
                                  ("fw_slice", facts["slice_spef"], args.slice_out)):
        write_raised(Spef(source), source, target, chosen[level], args.factor)
    Path(args.endpoint_out).write_text(check["endpoint"] + "\n")
    print(f"coupling x{args.factor} on {sum(len(nets) for nets in chosen.values())} nets of the path "
          f"{check['startpoint']} -> {check['endpoint']} ({check['slack']:+.3f} ns)")
    return 0


def write_raised(spef, source, target, nets, factor):
    added = {}
    for net, entries in spef.raw.items():
        for other, value in entries:
            if net in nets or other in nets:
                added[net] = added.get(net, 0.0) + value * (factor - 1)
    current = None
    section = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words and words[0] == "*D_NET":
                current = spef.name(words[1])
                section = None
                if current in added:
                    line = f"*D_NET {words[1]} {(spef.total[current] + added[current]) / spef.scale:.6g}\n"
            elif words and words[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = words[0]
            elif section == "*CAP" and len(words) == 4 and current in added:
                one, other = spef.node_net(words[1]), spef.node_net(words[2])
                if one in nets or other in nets:
                    line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:.6g}\n"
            out.write(line)


# COUPLING SHARE
def share_groups(layout, level):
    groups = {"clock, above the leaves": [], "clock, leaves": []}
    for net, record in layout.nets.items():
        if record["use"] != "CLOCK":
            continue
        inner = any((pin == "A" and TREE_MASTER.match(layout.master(instance) or "")) or
                    (pin == "CLK" and GATE_MASTER.match(layout.master(instance) or ""))
                    for instance, pin in record["conns"])
        groups["clock, above the leaves" if inner else "clock, leaves"].append(net)

    notes = []
    ports = {}
    for port in ("rst_n", "scan_en", "test_mode"):
        ports[port] = layout.port_net(port)
        if ports[port] is None:
            raise Unreadable(f"{layout.path}: no net on port {port}")
    reset_starts = [ports["rst_n"]]
    if level == "fw_top":
        bypass = layout.pins_of.get("u_reset_sync.u_bypass", {}).get("X")
        if bypass is None:
            raise Unreadable(f"{layout.path}: no output net on u_reset_sync.u_bypass")
        reset_starts.append(bypass)
        slice_resets = [net for net, record in layout.nets.items()
                        if any(re.match(r"^u_slice\d$", instance) and pin == "rst_n" for instance, pin in record["conns"])]
        if not slice_resets:
            raise Unreadable(f"{layout.path}: no net on the slices' rst_n pins")
        for net in slice_resets:
            while layout.driver_input(net):
                net = layout.driver_input(net)
            flops = [instance for instance, pin in layout.nets[net]["conns"] if pin in ("Q", "Q_N")]
            notes.append(f"slices' rst_n driven by {', '.join(flops) or 'no flop'} on net {net}")
            if not any(flop.startswith("slice_rst_q") for flop in flops):
                raise Unreadable(f"{layout.path}: the slices' rst_n comes from {flops or net}, not from a slice_rst_q flop")
            reset_starts.append(net)
    groups["reset"] = layout.tree(reset_starts)
    groups["scan enable"] = layout.tree([ports["scan_en"]])
    groups["test mode"] = layout.tree([ports["test_mode"]])
    return groups, notes


def share(args):
    layout = Def(args.def_path)
    spef = Spef(args.spef)
    groups, notes = share_groups(layout, args.level)
    report = [f"Coupling over total capacitance of each net, {args.level}, from {args.spef}",
              f"and {args.def_path}. Total is the SPEF's wire capacitance, pin loads not counted.", ""]
    report += sorted(set(notes)) + [""] if notes else []
    report.append(f"{'Group':26s} {'Nets':>6s} {'Coupling pF':>12s} {'Total pF':>10s} {'Share':>7s} {'Mean':>7s}")
    empty = []
    means = {}
    for group, nets in groups.items():
        missing = [net for net in nets if net not in spef.total]
        if missing:
            raise Unreadable(f"{len(missing)} nets of group '{group}' are not in {args.spef}, such as {missing[0]}")
        if not nets:
            empty.append(group)
            report.append(f"{group:26s} {0:6d}  EMPTY")
            continue
        coupling = sum(spef.coupling[net] for net in nets)
        total = sum(spef.total[net] for net in nets)
        means[group] = sum(spef.share(net) for net in nets) / len(nets)
        report.append(f"{group:26s} {len(nets):6d} {coupling:12.3f} {total:10.3f} {coupling / total * 100:6.1f}% "
                      f"{means[group] * 100:6.1f}%")
    summary = report[-len(groups):]

    flagged = []
    if "clock, above the leaves" in means:
        limit = args.flag_ratio * means["clock, above the leaves"]
        for group in ("reset", "scan enable", "test mode"):
            flagged += [(group, net) for net in groups[group] if spef.share(net) > limit]
    for group, nets in groups.items():
        report += ["", f"{group}: worst {min(10, len(nets))} of {len(nets)} by share",
                   f"  {'Net':44s} {'Share':>6s} {'Total fF':>9s}  Top aggressors"]
        for net in sorted(nets, key=lambda net: -spef.share(net))[:10]:
            report.append(f"  {net:44s} {spef.share(net) * 100:5.1f}% {spef.total[net] * 1000:9.2f}  "
                          f"{aggressor_text(spef, net)}")
    if "clock, above the leaves" in means:
        report += ["", f"Reset, scan enable and test mode nets above {args.flag_ratio:g} x the mean share of the clock "
                   f"nets above the leaves ({limit * 100:.1f}%): {len(flagged)}"]
        report += [f"FLAG  {group} {net} {spef.share(net) * 100:.1f}% of {spef.total[net] * 1000:.2f} fF"
                   for group, net in flagged]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(summary))
    for group, net in sorted(flagged, key=lambda item: -spef.share(item[1]))[:10]:
        print(f"FLAG  {group} {net} {spef.share(net) * 100:.1f}%")
    if len(flagged) > 10:
        print(f"FLAG  {len(flagged) - 10} more in the report")
    if empty:
        print(f"FAIL  coupling report {args.level}: no net found for {', '.join(empty)} (report {args.report})")
        return 1
    print(f"PASS  coupling report {args.level}: every group found, {len(flagged)} reset, scan enable or test mode "
          f"nets above {limit * 100:.1f}% flagged (report {args.report})")
    return 0


# TRACKS TAKEN BY THE CLOCK RULE
def rule_areas(layout, sizes):
    boxes = layout.macro_boxes({master: size for master, size in sizes.items() if SRAM_MASTER.match(master)})
    needed = [f"u_way{way}_{kind}.u_mem" for way in range(4) for kind in ("key", "state")] + ["u_bucket.u_mem"]
    missing = [name for name in needed if name not in boxes]
    if missing:
        raise Unreadable(f"{layout.path}: no macro {missing[0]}; the areas are those of the top's floorplan")
    queues = [box for name, boxes_of in layout.regions.items() if name.startswith("queue") for box in boxes_of]
    if not queues:
        raise Unreadable(f"{layout.path}: no queue regions to place the spine by")
    column_x0 = min(box[0] for box in boxes.values())
    column_x1 = max(box[2] for box in boxes.values())
    areas = {"spine": (min(box[0] for box in queues), layout.die[1], column_x0, layout.die[3]),
             "centre band": (column_x0, boxes["u_way2_key.u_mem"][3], layout.die[2], boxes["u_bucket.u_mem"][1])}
    for way in range(4):
        areas[f"way {way} channel"] = (column_x0, boxes[f"u_way{way}_state.u_mem"][3], column_x1,
                                       boxes[f"u_way{way}_key.u_mem"][1])
    return areas


def clipped(segment, box):
    layer, x0, y0, x1, y1, _ = segment
    if y0 == y1 and box[1] <= y0 <= box[3]:
        return max(0, min(max(x0, x1), box[2]) - max(min(x0, x1), box[0])), "HORIZONTAL"
    if x0 == x1 and box[0] <= x0 <= box[2]:
        return max(0, min(max(y0, y1), box[3]) - max(min(y0, y1), box[1])), "VERTICAL"
    return 0, None


def tracks(args):
    layout = Def(args.def_path, wired_rules=True)
    layers, sizes = read_lef(args.lef, layout.units)
    areas = rule_areas(layout, sizes)
    ruled = {net: record for net, record in layout.nets.items() if record["rule"]}
    if not ruled:
        raise Unreadable(f"{args.def_path}: no net on a non-default rule")
    rules = sorted({record["rule"] for record in ruled.values()})
    unit = layout.units
    lines = [f"Clock wire on {', '.join(rules)} ({len(ruled)} nets) in {args.def_path}", "",
             f"{'Area':15s} {'Layer':10s} {'Ruled um':>9s} {'Blocked':>8s} {'Lost track um':>14s} "
             f"{'Tracks across':>14s} {'Area tracks':>12s} {'Share':>7s}"]
    order = list(layers)
    for area, box in areas.items():
        length = {}
        for record in ruled.values():
            for segment in record["wires"]:
                if segment[5]:
                    continue
                value, direction = clipped(segment, box)
                if value and direction == layers.get(segment[0], {}).get("direction"):
                    key = (record["rule"], segment[0])
                    length[key] = length.get(key, 0) + value
        for rule, layer in sorted(length, key=lambda key: (key[0], order.index(key[1]))):
            if layer not in layout.rules.get(rule, {}):
                raise Unreadable(f"{args.def_path}: rule {rule} sets nothing on {layer}")
            width, spacing = layout.rules[rule][layer]
            direction = layers[layer]["direction"]
            pitch = layout.tracks.get(layer, {}).get("Y" if direction == "HORIZONTAL" else "X")
            if not pitch:
                raise Unreadable(f"{args.def_path}: no tracks on {layer}")
            reach = width / 2 + spacing + layers[layer]["width"] / 2
            blocked = math.ceil(reach / pitch - 1e-9) - 1
            lost = length[(rule, layer)] * 2 * blocked / unit
            span = (box[2] - box[0]) if direction == "HORIZONTAL" else (box[3] - box[1])
            across = (box[3] - box[1]) if direction == "HORIZONTAL" else (box[2] - box[0])
            area_tracks = across / pitch
            lines.append(f"{area:15s} {layer:10s} {length[(rule, layer)] / unit:9.0f} {2 * blocked:8d} {lost:14.0f} "
                         f"{lost / (span / unit):14.1f} {area_tracks:12.0f} {lost / (area_tracks * span / unit) * 100:6.2f}%")
    lines += ["", "Blocked: tracks beside each ruled wire that a default wire can no longer take, from the rule's",
              "width and spacing, the layer's default width and the track pitch. Tracks across: the lost track",
              "length over the area's length along the layer. Taper segments at the pins are left out."]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# PICTURE
def picture_nets(args):
    worst = {}
    for path in args.facts:
        facts = read_facts(path)
        prefix = path[:-len(".facts")]
        source = ".slice.json" if args.level == "fw_slice" else ".worst.json"
        checks = read_checks(prefix + source)
        if not checks:
            raise Unreadable(f"{prefix}{source} holds no path")
        check = min(checks, key=lambda check: check["slack"])
        side = facts["side"]
        if side not in worst or check["slack"] < worst[side][0]["slack"]:
            worst[side] = (check, facts)
    if set(worst) != {"max", "min"}:
        raise Unreadable(f"the sessions give no worst {'setup' if 'max' not in worst else 'hold'} path")
    victims = []
    aggressors = []
    legend = []
    cache = SpefCache()
    for side, (check, facts) in sorted(worst.items()):
        spef = cache.get(facts["slice_spef"] if args.level == "fw_slice" else facts["top_spef"])
        legend.append(f"{'setup' if side == 'max' else 'hold'} {facts['corner']} {facts['mode']} {check['slack']:+.3f} ns: "
                      f"{check['startpoint']} -> {check['endpoint']}")
        for role, net in path_nets(check)[0]:
            level, local = net_level(net, facts["slices"])
            if level != args.level:
                continue
            if local not in spef.total:
                raise Unreadable(f"net {net} is not in {spef.path}")
            victims.append(local)
            aggressors += [name for name, _ in spef.top_aggressors(local, args.aggressors)]
    victims = sorted(set(victims))
    aggressors = sorted(set(aggressors) - set(victims))
    if not victims:
        raise Unreadable(f"the worst paths have no net in {args.level}")
    lines = [f"victim {net}" for net in victims] + [f"aggressor {net}" for net in aggressors]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(legend))
    print(f"{len(victims)} victim nets and {len(aggressors)} aggressors in {args.level}")
    return 0


def read_ppm(path):
    data = Path(path).read_bytes()
    fields = data.split(maxsplit=4)
    if len(fields) < 5 or fields[0] != b"P6" or fields[3] != b"255":
        raise Unreadable(f"{path} is no 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data[len(data) - width * height * 3:], dtype=numpy.uint8)
    return pixels.reshape(height, width, 3).astype(numpy.int16)


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8),
                              image.astype(numpy.uint8).reshape(height, width * 3)], axis=1)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                           chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def grown(mask, steps=1):
    for _ in range(steps):
        mask = mask.copy() | numpy.roll(mask, 1, 0) | numpy.roll(mask, -1, 0) | numpy.roll(mask, 1, 1) | numpy.roll(mask, -1, 1)
    return mask


def picture(args):
    full, both, aggressors, macros = (read_ppm(path) for path in (args.full, args.both, args.aggressors, args.macros))
    if not full.shape == both.shape == aggressors.shape == macros.shape:
        raise Unreadable("the four renders differ in size")
    victim_mask = grown((both != aggressors).any(axis=2), 2)
    aggressor_mask = grown((aggressors != macros).any(axis=2)) & ~victim_mask

    # Macros are the bright pixels of the last render, whose regions and die edge are drawn in greys
    macro_mask = macros.max(axis=2) >= 120
    macro_mask = ~grown(~grown(macro_mask, 3), 3)
    outline = grown(macro_mask, 2) & ~macro_mask
    # The layout beneath is turned to a few dim greys, which also keeps the file small
    grey = (full.mean(axis=2) * 0.35 // 8 * 8 + 12)[:, :, None]
    image = numpy.repeat(grey, 3, axis=2)
    image[outline] = (230, 230, 230)
    image[aggressor_mask] = (40, 200, 255)
    image[victim_mask] = (255, 70, 40)
    write_png(args.out, numpy.clip(image, 0, 255))
    print(f"{args.out}: {image.shape[1]} x {image.shape[0]} pixels, {int(victim_mask.sum())} victim and "
          f"{int(aggressor_mask.sum())} aggressor pixels")
    if not victim_mask.any():
        raise Unreadable("no victim wire was drawn")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("timing")
    command.add_argument("--dir", required=True)
    command.add_argument("--sessions", nargs="+", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=timing)

    command = commands.add_parser("raise")
    command.add_argument("--facts", required=True)
    command.add_argument("--factor", type=float, required=True)
    command.add_argument("--top-out", required=True)
    command.add_argument("--slice-out", required=True)
    command.add_argument("--endpoint-out", required=True)
    command.set_defaults(run=raise_coupling)

    command = commands.add_parser("share")
    command.add_argument("--level", required=True)
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--flag-ratio", type=float, default=2.0)
    command.add_argument("--report", required=True)
    command.set_defaults(run=share)

    command = commands.add_parser("tracks")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=tracks)

    command = commands.add_parser("picture-nets")
    command.add_argument("--level", required=True)
    command.add_argument("--aggressors", type=int, default=3)
    command.add_argument("--out", required=True)
    command.add_argument("facts", nargs="+")
    command.set_defaults(run=picture_nets)

    command = commands.add_parser("picture")
    for name in ("full", "both", "aggressors", "macros", "out"):
        command.add_argument(f"--{name}", required=True)
    command.set_defaults(run=picture)

    args = parser.parse_args()
    try:
        return args.run(args)
    except Unreadable as error:
        print(f"FAIL  {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
