#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TITLE = "Abovyan-FW pin plan"
COLUMNS = ("Pin", "Direction", "Side", "Layer", "Position (um)", "Pitch (um)")

SIDE_ORDER = {"west": 0, "east": 1, "south": 2, "north": 3, "over the block": 4}

# DEF orientations as maps of a point relative to the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# LAYOUT
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        words = entry.replace("\n", " ").split()
        name = words[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no direction")
        direction = direction.group(1).lower()
        if use and use.group(1) in ("POWER", "GROUND"):
            direction = use.group(1).lower()
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:]:
            rectangles = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not rectangles or not place or place.group(3) not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name} has a port without a shape or a placement")
            turn = ORIENTATIONS[place.group(3)]
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *corners in rectangles:
                points = [turn(int(corners[i]), int(corners[i + 1])) for i in (0, 2)]
                xs = sorted(origin[0] + point[0] for point in points)
                ys = sorted(origin[1] + point[1] for point in points)
                shapes.append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no port")
        pins[name] = (direction, shapes)
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: the PINS section counts {section.group(1)} pins, {len(pins)} were read")
    return die, pins


# A signal pin touches one edge of the die, and its position runs along that edge. A supply pin is a
# set of straps over the block, each placed by its centre across the straps.
def locate(die, pins):
    x0, y0, x1, y1 = die
    located = {}
    for name, (direction, shapes) in pins.items():
        if direction in ("power", "ground"):
            layers = {shape[0] for shape in shapes}
            flat = all(shape[3] - shape[1] > shape[4] - shape[2] for shape in shapes)
            if len(layers) != 1 or not flat:
                raise Unreadable(f"supply pin {name} is not a set of flat straps on one layer")
            for layer, left, bottom, right, top in shapes:
                located[f"{name}@{(bottom + top) / 2:.3f}"] = (name, direction, "over the block", layer,
                                                                round((bottom + top) / 2, 3))
            continue
        if len(shapes) != 1:
            raise Unreadable(f"signal pin {name} has {len(shapes)} shapes")
        layer, left, bottom, right, top = shapes[0]
        sides = [side for side, touches in (("west", left <= x0), ("east", right >= x1),
                                            ("south", bottom <= y0), ("north", top >= y1)) if touches]
        if len(sides) != 1:
            raise Unreadable(f"signal pin {name} touches {len(sides)} edges of the die")
        along = (bottom + top) / 2 if sides[0] in ("west", "east") else (left + right) / 2
        located[name] = (name, direction, sides[0], layer, round(along, 3))
    return located


# PLAN ROWS
# Bits of a bus are grouped in index order into runs of one direction, side and layer at a constant
# pitch, so that every pin's place can be read back from its row
def plan_rows(located):
    buses = defaultdict(list)
    for key, (name, direction, side, layer, position) in located.items():
        bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        if direction in ("power", "ground"):
            buses[(base, "supply")].append((position, direction, side, layer, position))
        else:
            buses[(base, index is not None)].append((index, direction, side, layer, position))

    runs = []
    for (base, kind), members in buses.items():
        members.sort()
        run = []
        for member in members + [None]:
            if run and member is not None:
                pitch = round(member[4] - run[-1][4], 3)
                same = member[1:4] == run[0][1:4] and (kind is not True or member[0] == run[-1][0] + 1)
                steady = len(run) < 2 or abs(pitch - (run[1][4] - run[0][4])) < 0.0005
                if same and steady:
                    run.append(member)
                    continue
            if run:
                runs.append((base, kind, run))
            run = [member] if member is not None else []

    rows = []
    for base, kind, run in runs:
        first, last = run[0], run[-1]
        pitch = round(run[1][4] - run[0][4], 3) if len(run) > 1 else None
        if kind == "supply":
            name = base
        elif kind:
            name = f"{base}[{first[0]}]" if len(run) == 1 else f"{base}[{first[0]}:{last[0]}]"
        else:
            name = base
        rows.append({"name": name, "direction": first[1], "side": first[2], "layer": first[3],
                     "first": first[4], "last": last[4], "pitch": pitch, "count": len(run),
                     "order": (SIDE_ORDER[first[2]], first[4])})
    rows.sort(key=lambda entry: (entry["order"], entry["first"]))
    return rows


def write_plan(rows, source, generator):
    table = []
    for entry in rows:
        if entry["count"] == 1:
            position, pitch = f"{entry['first']:.3f}", ""
        else:
            position = f"{entry['first']:.3f} to {entry['last']:.3f}"
            pitch = f"{entry['pitch']:+.3f}"
        if entry["side"] == "over the block":
            position = f"y {position}, {entry['count']} straps"
        table.append((entry["name"], entry["direction"], entry["side"], entry["layer"], position, pitch))
    widths = [max(len(line[i]) for line in table + [COLUMNS]) for i in range(len(COLUMNS))]
    rule = " ".join("=" * width for width in widths)
    lines = [TITLE, "=" * len(TITLE), "",
             f"This file is generated by ``{generator}`` (``make pin-plan``) from the final layout of",
             f"``fw_top`` (``{source}``). ``make pin-plan-check`` fails when a pin of the layout no longer",
             "stands where this table puts it.", "",
             "A signal pin's position is the centre of its shape along its edge, measured from the die's",
             "south-west corner: y on the west and east edges, x on the south edge. A row of several bits",
             "gives the first and last bit's positions and the step from one bit to the next in index",
             "order. The supply pins are straps across the die, placed by their centre in y.", "", rule,
             " ".join(COLUMNS[i].ljust(widths[i]) for i in range(len(COLUMNS))).rstrip(), rule]
    for line in table:
        lines.append(" ".join(line[i].ljust(widths[i]) for i in range(len(COLUMNS))).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


# PLAN READING
# Every pin's place is read back from the committed plan, so that a row that no longer matches the
# layout names the pins that moved
def expand_plan(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    lines = text.splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( =+){5}", line)]
    if len(rules) != 3:
        raise Unreadable(f"{path}: no table of six columns")
    edges = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    expected = {}
    for number in range(rules[1] + 1, rules[2]):
        line = lines[number]
        cells = [line[start:(edges[i + 1][0] if i + 1 < len(edges) else len(line))].strip()
                 for i, (start, end) in enumerate(edges)]
        name, direction, side, layer, position, pitch = cells
        try:
            for key, value in expand_row(name, direction, side, layer, position, pitch).items():
                if key in expected:
                    raise ValueError(f"{key} stands in two rows")
                expected[key] = value
        except ValueError as error:
            raise Unreadable(f"{path}:{number + 1}: unparsed row ({error}): {line}")
    return expected


def expand_row(name, direction, side, layer, position, pitch):
    match = re.fullmatch(r"(?:y )?(-?[\d.]+)(?: to (-?[\d.]+))?(?:, (\d+) straps)?", position)
    if not match or not direction or not side or not layer:
        raise ValueError("position, direction, side or layer")
    first = float(match.group(1))
    last = float(match.group(2)) if match.group(2) else first
    step = float(pitch) if pitch else 0.0
    if side == "over the block":
        count = int(match.group(3) or 0)
        if count < 1 or (count > 1 and abs(first + (count - 1) * step - last) > 0.0015):
            raise ValueError("strap count and pitch")
        places = [round(first + i * step, 3) for i in range(count)]
        return {f"{name}@{place:.3f}": (name, direction, side, layer, place) for place in places}
    bus = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", name)
    if not bus:
        if match.group(2):
            raise ValueError("a single pin with two positions")
        return {name: (name, direction, side, layer, round(first, 3))}
    low, high = int(bus.group(2)), int(bus.group(3) or bus.group(2))
    count = high - low + 1
    if count > 1 and abs(first + (count - 1) * step - last) > 0.0015:
        raise ValueError("first, last and pitch disagree")
    result = {}
    for i in range(count):
        key = f"{bus.group(1)}[{low + i}]"
        result[key] = (key, direction, side, layer, round(first + i * step, 3))
    return result


def check(located, expected):
    failures = []
    for key in sorted(set(located) | set(expected)):
        if key not in expected:
            failures.append(f"FAIL  {key}: in the layout, not in the plan")
        elif key not in located:
            failures.append(f"FAIL  {key}: in the plan, not in the layout")
        else:
            name, direction, side, layer, position = located[key]
            planned = expected[key]
            if (direction, side, layer) != planned[1:4] or abs(position - planned[4]) > 0.0015:
                failures.append(f"FAIL  {name}: {direction} {side} {layer} at {position:.3f} um in the layout, "
                                f"{planned[1]} {planned[2]} {planned[3]} at {planned[4]:.3f} um in the plan")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("write", "check"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--source", help="the layout's name in the plan; default the DEF's path")
    arguments = parser.parse_args()

    try:
        die, pins = read_def(arguments.layout)
        located = locate(die, pins)
        if arguments.command == "write":
            text = write_plan(plan_rows(located), arguments.source or arguments.layout, "flow/pin_plan.py")
            with open(arguments.plan, "w") as file:
                file.write(text)
            print(f"wrote {arguments.plan}: {len(located)} pin shapes")
            return 0
        expected = expand_plan(arguments.plan)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    failures = check(located, expected)
    for line in failures:
        print(line)
    print(f"pin plan check: {'FAIL' if failures else 'PASS'}, {len(located)} pin shapes in the layout, "
          f"{len(expected)} in the plan, {len(failures)} differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
