#!/usr/bin/env python3
import argparse
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from buffer_count import Unmeasured, read_libraries

SRAM = re.compile(r"^RM_IHPSG13_")


# LEF
# Layers, the layers of each via, and each macro's size and pin shapes
def read_lef(paths):
    layers = []
    vias = {}
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except FileNotFoundError:
            raise Unmeasured(f"no LEF file at {path}")
        section = None
        via = macro = pin = None
        layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER" and section is None and len(words) == 2:
                section = ("layer", words[1])
                continue
            if section and section[0] == "layer":
                if key == "TYPE" and words[1] == "ROUTING":
                    layers.append(section[1])
                if key == "END" and len(words) > 1 and words[1] == section[1]:
                    section = None
                continue
            if key == "VIA" and section is None:
                via = words[1]
                vias[via] = []
                section = ("via", via)
                continue
            if section and section[0] == "via":
                if key == "LAYER":
                    vias[via].append(words[1])
                if key == "END" and len(words) > 1 and words[1] == via:
                    section = None
                continue
            if key == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": defaultdict(list)}
                macros[words[1]] = macro
                section = ("macro", words[1])
                continue
            if section and section[0] == "macro":
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                elif key == "LAYER" and pin:
                    layer = words[1]
                elif key == "RECT" and pin and layer:
                    numbers = [float(w) for w in words[1:] if re.match(r"^-?[\d.]+$", w)]
                    macro["pins"][pin].append((layer, *numbers[:4]))
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = layer = None
                    elif words[1] == section[1]:
                        section = None
                elif key == "OBS":
                    pin = None
    return layers, vias, macros


# DEF
def place(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise Unmeasured(f"unknown orientation {orient}")
        corners.append((origin[0] + point[0], origin[1] + point[1]))
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_def(path, wanted):
    try:
        text = Path(path).read_text()
    except FileNotFoundError:
        raise Unmeasured(f"no DEF at {path}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unmeasured(f"{path}: no UNITS")
    scale = float(units.group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unmeasured(f"{path}: no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if placed:
            components[match.group(1)] = (match.group(2), (int(placed.group(1)) / scale, int(placed.group(2)) / scale),
                                          placed.group(3))
    def_vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if layers:
                def_vias[match.group(1)] = [layers.group(1), layers.group(3)]
            else:
                def_vias[match.group(1)] = re.findall(r"\+ RECT (\S+)", match.group(2))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unmeasured(f"{path}: no NETS")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        body = match.group(2)
        head = body.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if not any(owner in wanted for owner, _ in pins):
            continue
        nets[match.group(1)] = (pins, body)
    return scale, components, def_vias, nets


def parse_route(name, body, scale):
    # Each piece is a layer, then points, vias and patches; a point's star repeats the previous value
    wires = []
    vias = []
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)(.*)", body, re.S)
    if not routed:
        return wires, vias
    text = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", routed.group(1))[0]
    for piece in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token in ("TAPER", "STYLE") or token.startswith("TAPERRULE"):
                position += 2 if token in ("TAPERRULE", "STYLE") else 1
                continue
            if token == "RECT" or token == "VIRTUAL":
                position += 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) < 2:
                    raise Unmeasured(f"net {name}: unparsed point {token}")
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                point = (x, y)
                if previous is not None:
                    wires.append((layer, previous, point))
                previous = point
                position += 1
                continue
            if previous is None:
                raise Unmeasured(f"net {name}: unparsed route item {token}")
            vias.append((layer, token, previous))
            position += 1
    return wires, vias


def on_segment(point, start, end):
    (x, y), (x0, y0), (x1, y1) = point, start, end
    if x0 == x1 == x:
        return min(y0, y1) <= y <= max(y0, y1)
    if y0 == y1 == y:
        return min(x0, x1) <= x <= max(x0, x1)
    return False


def rect_hits(rect, start, end, margin):
    x0, y0, x1, y1 = rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin
    return not (max(start[0], end[0]) < x0 or min(start[0], end[0]) > x1 or
                max(start[1], end[1]) < y0 or min(start[1], end[1]) > y1)


def clamp_point(rect, start, end):
    centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    x = min(max(centre[0], min(start[0], end[0])), max(start[0], end[0]))
    y = min(max(centre[1], min(start[1], end[1])), max(start[1], end[1]))
    return x, y


class Route:
    def __init__(self, name, wires, vias, via_layers, layer_order):
        self.name = name
        self.points = defaultdict(set)     # layer: points
        self.wires = wires
        self.edges = defaultdict(list)
        for layer, start, end in wires:
            self.points[layer].update((start, end))
        for layer, via, point in vias:
            pair = via_layers.get(via)
            if not pair:
                raise Unmeasured(f"net {name}: unknown via {via}")
            routing = [l for l in pair if l in layer_order]
            if len(routing) != 2:
                raise Unmeasured(f"net {name}: via {via} has layers {pair}")
            for other in routing:
                if other != layer:
                    self.link((layer, point), (other, point), 0.0)
            self.points[routing[0]].add(point)
            self.points[routing[1]].add(point)

    def link(self, a, b, length):
        self.edges[a].append((b, length))
        self.edges[b].append((a, length))

    def attach(self, shapes, margin):
        # The nodes on a pin's shapes, where a wire ends on it or runs across it
        nodes = set()
        for layer, *rect in shapes:
            for start, end in [(s, e) for l, s, e in self.wires if l == layer]:
                if rect_hits(rect, start, end, margin):
                    point = clamp_point(rect, start, end)
                    self.points[layer].add(point)
                    nodes.add((layer, point))
            for point in list(self.points[layer]):
                if rect[0] - margin <= point[0] <= rect[2] + margin and rect[1] - margin <= point[1] <= rect[3] + margin:
                    nodes.add((layer, point))
        return nodes

    def build(self):
        for layer, start, end in self.wires:
            inside = sorted({p for p in self.points[layer] if on_segment(p, start, end)})
            for a, b in zip(inside, inside[1:]):
                self.link((layer, a), (layer, b), abs(a[0] - b[0]) + abs(a[1] - b[1]))

    def length(self):
        return sum(abs(s[0] - e[0]) + abs(s[1] - e[1]) for _, s, e in self.wires)

    def shortest(self, sources, targets):
        distance = {node: 0.0 for node in sources}
        queue = [(0.0, node) for node in sources]
        heapq.heapify(queue)
        while queue:
            length, node = heapq.heappop(queue)
            if node in targets:
                return length
            if length > distance.get(node, math.inf):
                continue
            for other, step in self.edges[node]:
                if length + step < distance.get(other, math.inf):
                    distance[other] = length + step
                    heapq.heappush(queue, (length + step, other))
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="um")
    parser.add_argument("--expect", type=int, help="SRAM clock pins the level must have")
    args = parser.parse_args()
    try:
        return measure(args)
    except Unmeasured as error:
        print(f"FAIL  {error}")
        return 1


def measure(args):
    cells = read_libraries(args.liberty)
    layers, lef_vias, macros = read_lef(args.lef)
    clock_pins = {name: sorted(cell.memory_clocks()) for name, cell in cells.items() if SRAM.match(name)}
    if not clock_pins or not all(clock_pins.values()):
        raise Unmeasured("no SRAM with a clock pin in the Liberty files")

    # The first pass finds the SRAMs, the second reads their clock nets
    scale, components, def_vias, _ = read_def(args.def_path, set())
    srams = {name: cell for name, (cell, _, _) in components.items() if SRAM.match(cell)}
    if not srams:
        raise Unmeasured(f"{args.def_path}: no SRAM")
    for cell in set(srams.values()):
        if cell not in clock_pins:
            raise Unmeasured(f"the Liberty lacks the SRAM {cell}")
        if cell not in macros:
            raise Unmeasured(f"the LEF lacks the SRAM {cell}")
    _, _, _, nets = read_def(args.def_path, set(srams))
    via_layers = {**lef_vias, **def_vias}

    def shapes(instance, pin):
        cell, origin, orient = components[instance]
        if cell not in macros or pin not in macros[cell]["pins"]:
            raise Unmeasured(f"the LEF has no pin {pin} of {cell} ({instance})")
        return [(layer, *place(rect, origin, orient, macros[cell]["size"]))
                for layer, *rect in macros[cell]["pins"][pin]]

    def centre(boxes):
        return ((min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2,
                (min(b[2] for b in boxes) + max(b[4] for b in boxes)) / 2)

    results = []
    failures = []
    for instance, cell in sorted(srams.items()):
        for clock in clock_pins[cell]:
            found = [(name, pins, body) for name, (pins, body) in nets.items() if (instance, clock) in pins]
            if len(found) != 1:
                failures.append(f"{instance}/{clock} is on {len(found)} nets")
                continue
            name, pins, body = found[0]
            drivers = []
            for owner, pin in pins:
                if owner == "PIN":
                    drivers.append((owner, pin))
                elif owner in components and cells.get(components[owner][0]) and \
                        cells[components[owner][0]].pins.get(pin) == "output":
                    drivers.append((owner, pin))
                elif owner in components and components[owner][0] not in cells:
                    raise Unmeasured(f"the Liberty lacks {components[owner][0]} ({owner}) on {name}")
            if len(drivers) != 1:
                failures.append(f"{instance}/{clock}: net {name} has {len(drivers)} drivers")
                continue
            driver = drivers[0]
            if driver[0] == "PIN":
                raise Unmeasured(f"{instance}/{clock}: net {name} is driven by the port {driver[1]}, "
                                 "whose pin shape is not read")
            wires, vias = parse_route(name, body, scale)
            route = Route(name, wires, vias, via_layers, layers)
            driver_shapes = shapes(*driver)
            sram_shapes = shapes(instance, clock)
            sources = route.attach(driver_shapes, 0.0)
            targets = route.attach(sram_shapes, 0.0)
            route.build()
            path = route.shortest(sources, targets) if sources and targets else None
            start, end = centre(driver_shapes), centre(sram_shapes)
            straight = math.hypot(start[0] - end[0], start[1] - end[1])
            sinks = len(pins) - 1
            results.append((instance, clock, name, f"{driver[0]}/{driver[1]}", path, route.length(), sinks, straight))
            if path is None:
                failures.append(f"{instance}/{clock}: no routed path on {name} from {driver[0]}/{driver[1]}")
            elif path > args.limit:
                failures.append(f"{instance}/{clock}: {path:.1f} um from {driver[0]}/{driver[1]} (at most {args.limit:g})")

    print(f"DEF {args.def_path}, {len(srams)} SRAMs")
    print(f"{'SRAM pin':<30} {'net':<28} {'driver':<28} {'path um':>9} {'net um':>9} {'sinks':>6} {'straight um':>12}")
    for instance, clock, name, driver, path, total, sinks, straight in results:
        shown = "none" if path is None else f"{path:.1f}"
        print(f"{instance + '/' + clock:<30} {name:<28} {driver:<28} {shown:>9} {total:>9.1f} {sinks:>6} {straight:>12.1f}")
    if args.expect is not None and len(results) != args.expect:
        failures.append(f"{len(results)} SRAM clock pins measured, the level has {args.expect}")
    worst = max((r[4] for r in results if r[4] is not None), default=0.0)
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  {len(results)} SRAM clock pins, the longest path {worst:.1f} um (at most {args.limit:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
