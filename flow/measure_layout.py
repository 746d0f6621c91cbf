import argparse
import sys

FIELDS = {"database": 4, "level": 2, "setting": 3, "die": 5, "core": 5, "row": 5, "macro": 9,
          "blockage": 7, "cell": 7, "cells": 4, "end": 1}


class Unmeasured(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.settings = {}
        self.rows = []
        self.macros = []
        self.blockages = []
        self.cells = {}
        self.placed = []
        try:
            lines = open(path).read().splitlines()
        except FileNotFoundError:
            raise Unmeasured(f"no dump at {path}, since its database is missing")
        except OSError as error:
            raise Unmeasured(f"{path}: {error.strerror}")
        if not lines or lines[-1] != "end":
            raise Unmeasured(f"{path}: the dump is cut short (no end line)")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if FIELDS.get(fields[0]) != len(fields):
                raise Unmeasured(f"{path}:{number}: unreadable line {line!r}")
            try:
                self.read(fields)
            except ValueError:
                raise Unmeasured(f"{path}:{number}: a number is unreadable in {line!r}")
        for needed in ("database", "level", "die", "core"):
            if not hasattr(self, needed):
                raise Unmeasured(f"{path}: no {needed} line")
        for kind in ("logic", "fill", "tap", "unplaced"):
            if kind not in self.cells:
                raise Unmeasured(f"{path}: no cell total for {kind}")

    def read(self, fields):
        kind = fields[0]
        if kind == "database":
            self.database, self.checksum, self.written = fields[1:]
        elif kind == "level":
            self.level = fields[1]
        elif kind == "setting":
            self.settings[fields[1]] = float(fields[2])
        elif kind in ("die", "core"):
            setattr(self, kind, box(fields[1:]))
        elif kind == "row":
            self.rows.append(box(fields[1:]))
        elif kind == "macro":
            name, master, status, halo = fields[1:5]
            halo = tuple(map(float, halo.split(","))) if halo != "-" else None
            self.macros.append({"name": name, "master": master, "status": status, "halo": halo, "box": box(fields[5:])})
        elif kind == "blockage":
            density = float(fields[2])
            # A soft blockage keeps out only global placement, so its area stays open. A partial one
            # closes the share of its area above its density.
            if fields[1] == "hard":
                share = 1.0 - density / 100.0 if density > 0 else 1.0
                self.blockages.append((box(fields[3:]), share))
        elif kind == "cell":
            self.placed.append((fields[1], fields[2], box(fields[3:])))
        elif kind == "cells":
            self.cells[fields[1]] = (int(fields[2]), float(fields[3]))

    def setting(self, name):
        if name not in self.settings:
            raise Unmeasured(f"{self.path}: the flow's settings give no {name}")
        return self.settings[name]

    # A halo stored on the instance wins over the flow's macro_halo
    def keep_outs(self):
        halo = self.setting("macro_halo")
        shapes = []
        for macro in self.macros:
            x0, y0, x1, y1 = macro["box"]
            left, bottom, right, top = macro["halo"] or (halo,) * 4
            shapes.append(((x0 - left, y0 - bottom, x1 + right, y1 + top), 1.0))
        return shapes


def box(values):
    x0, y0, x1, y1 = map(float, values)
    if x1 < x0 or y1 < y0:
        raise ValueError
    return x0, y0, x1, y1


def clip(shape, area):
    x0, y0 = max(shape[0], area[0]), max(shape[1], area[1])
    x1, y1 = min(shape[2], area[2]), min(shape[3], area[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


# Each shape closes its share of the box, and where shapes overlap the largest share counts
def closed_area(area, shapes):
    inside = [(clipped, share) for shape, share in shapes if (clipped := clip(shape, area))]
    xs = sorted({area[0], area[2], *(shape[0] for shape, _ in inside), *(shape[2] for shape, _ in inside)})
    ys = sorted({area[1], area[3], *(shape[1] for shape, _ in inside), *(shape[3] for shape, _ in inside)})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        middle = (x0 + x1) / 2
        column = [(shape, share) for shape, share in inside if shape[0] < middle < shape[2]]
        if not column:
            continue
        for y0, y1 in zip(ys, ys[1:]):
            centre = (y0 + y1) / 2
            share = max((part for shape, part in column if shape[1] < centre < shape[3]), default=0.0)
            total += share * (x1 - x0) * (y1 - y0)
    return total


def area(shape):
    return (shape[2] - shape[0]) * (shape[3] - shape[1])


# UTILISATION
def utilisation(arguments):
    failures = 0
    layouts = {}
    for stage, path in (("starting", arguments.start), ("placed", arguments.placed), ("final", arguments.final)):
        try:
            layouts[stage] = Layout(path)
        except Unmeasured as error:
            print(f"FAIL  {stage}: {error}")
            failures += 1
    levels = {layout.level for layout in layouts.values()}
    if len(levels) > 1:
        raise Unmeasured(f"the dumps are of different levels: {', '.join(sorted(levels))}")

    print(f"Level {', '.join(levels)}, logic cells over the area open to them")
    print(f"{'Stage':<9} {'Database':<26} {'Cells':>7} {'Cell um2':>10} {'Fill um2':>10} "
          f"{'Open rows um2':>14} {'Rows':>7} {'Open core um2':>14} {'Core':>7}")
    figures = {}
    for stage, layout in layouts.items():
        shapes = layout.keep_outs() + layout.blockages
        core = area(layout.core) - closed_area(layout.core, shapes)
        rows = sum(area(row) - closed_area(row, shapes) for row in layout.rows)
        if rows <= 0 or core <= 0:
            raise Unmeasured(f"{layout.path}: no area is open to cells")
        count, cells = layout.cells["logic"]
        figures[stage] = cells / rows
        print(f"{stage:<9} {layout.database:<26} {count:>7} {cells:>10.0f} {layout.cells['fill'][1]:>10.0f} "
              f"{rows:>14.0f} {100 * cells / rows:>6.2f}% {core:>14.0f} {100 * cells / core:>6.2f}%")
    for stage, layout in layouts.items():
        print(f"NOTE  {stage} database {layout.database}, md5 {layout.checksum}, written {layout.written}")
        if stage != "starting" and layout.cells["unplaced"][0]:
            print(f"NOTE  {layout.cells['unplaced'][0]} cells of the {stage} database are not placed")

    # The starting cells are the scan stage's, over the placed database's floorplan
    if "starting" in layouts and "placed" in layouts:
        start, placed = layouts["starting"], layouts["placed"]
        if (start.core != placed.core
                or sorted(macro["box"] for macro in start.macros) != sorted(macro["box"] for macro in placed.macros)
                or sorted(start.blockages) != sorted(placed.blockages) or sorted(start.rows) != sorted(placed.rows)):
            print("FAIL  the scan stage's outline, macros, blockages or rows differ from the placed database's")
            failures += 1
        target = start.setting("target_utilisation")
        tolerance = start.setting("utilisation_tolerance")
        held = abs(figures["starting"] - target) <= tolerance + 1e-9
        print(f"{'PASS' if held else 'FAIL'}  starting utilisation {100 * figures['starting']:.2f}% over the rows "
              f"open to cells, target {100 * target:.0f}% +- {100 * tolerance:.0f} points")
        failures += not held
    print("NOTE  the core figures also count open area where the floorplan cut no rows")
    recorded = [f"{stage} {100 * figures[stage]:.2f}%" for stage in ("placed", "final") if stage in figures]
    if recorded:
        print(f"NOTE  {' and '.join(recorded)} recorded, not judged")
    return failures


# CHANNELS
def channels(arguments):
    failures = 0
    for path in arguments.dumps:
        try:
            failures += channels_of(Layout(path), arguments)
        except Unmeasured as error:
            print(f"FAIL  {error}")
            failures += 1
    return failures


def channels_of(layout, arguments):
    print(f"Level {layout.level}, database {layout.database}, md5 {layout.checksum}, written {layout.written}")
    blocks = sorted((macro for macro in layout.macros if macro["master"] == arguments.block),
                    key=lambda macro: macro["name"])
    if len(blocks) < 2:
        raise Unmeasured(f"{layout.path}: {len(blocks)} instances of {arguments.block}, so no channel between them")

    failures = 0
    found = 0
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            gap = channel_between(first["box"], second["box"])
            if gap == "overlap":
                print(f"FAIL  {first['name']} overlaps {second['name']}")
                failures += 1
                continue
            # Only blocks that face each other with no macro between them are neighbours
            if gap is None or any(clip(macro["box"], gap[1]) for macro in layout.macros
                                  if macro is not first and macro is not second):
                continue
            width, space = gap
            found += 1
            cells = [name for name, _, shape in layout.placed if clip(shape, space)]
            rows = sum(area(part) for row in layout.rows if (part := clip(row, space)))
            held = width <= arguments.limit + 1e-6 and not cells
            print(f"{'PASS' if held else 'FAIL'}  channel {first['name']} to {second['name']} {width:.2f} um "
                  f"(at most {arguments.limit:g}), {len(cells)} cells{', such as ' + cells[0] if cells else ''}, "
                  f"{rows:.0f} um2 of rows")
            failures += not held
    if not found:
        print(f"FAIL  no channel found between the {len(blocks)} instances of {arguments.block}")
        failures += 1

    # Gaps to the die edge are margins, not channels, so they are noted and not judged
    for block in blocks:
        x0, y0, x1, y1 = block["box"]
        die = layout.die
        spaces = {"west": (die[0], y0, x0, y1), "east": (x1, y0, die[2], y1),
                  "south": (x0, die[1], x1, y0), "north": (x0, y1, x1, die[3])}
        margins = [f"{side} {min(space[2] - space[0], space[3] - space[1]):.2f} um" for side, space in spaces.items()
                   if not any(clip(macro["box"], space) for macro in layout.macros if macro is not block)]
        print(f"NOTE  {block['name']} margins to the die edge, not judged: {', '.join(margins) or 'none'}")
    return failures


# Width and box of the space between two boxes that face each other. Boxes that overlap give
# "overlap", and boxes that do not face each other give None.
def channel_between(first, second):
    x0, x1 = max(first[0], second[0]), min(first[2], second[2])
    y0, y1 = max(first[1], second[1]), min(first[3], second[3])
    if x1 > x0 and y1 > y0:
        return "overlap"
    if x1 > x0:
        return y0 - y1, (x0, y1, x1, y0)
    if y1 > y0:
        return x0 - x1, (x1, y0, x0, y1)
    return None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("utilisation")
    command.add_argument("--start", required=True)
    command.add_argument("--placed", required=True)
    command.add_argument("--final", required=True)
    command = commands.add_parser("channels")
    command.add_argument("--block", required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("dumps", nargs="+")
    arguments = parser.parse_args()
    return verdict({"utilisation": utilisation, "channels": channels}[arguments.command], arguments)


# A check returns its count of failures, and one that stops on Unmeasured counts as one more
def verdict(check, arguments):
    try:
        failures = check(arguments)
    except Unmeasured as error:
        print(f"FAIL  {error}")
        failures = 1
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
