#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the released layout")
parser.add_argument("--after", required=True, help="DEF of the ECO layout")
parser.add_argument("--edited", help="nets that the ECO script changed, one a line")
parser.add_argument("--report", required=True)
args = parser.parse_args()


# DEF SECTIONS
# Statements of a section, each joined into one line, from its header to its END line
def sections(path, names):
    found = {name: [] for name in names}
    current = None
    statement = []
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")
    with file:
        for line in file:
            text = line.strip()
            if current is None:
                word = text.split(" ", 1)[0]
                if word in found and text.endswith(";"):
                    current = word
                continue
            if text == f"END {current}":
                current = None
                continue
            statement.append(text)
            if text.endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    for name in names:
        if not found[name]:
            sys.exit(f"FAIL  no {name} section in {path}")
    return found


# PLACEMENT
# Name, master, status, place and orientation of every component
def components(statements):
    cells = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            match = re.match(r"- (\S+) (\S+) ", statement)
            if not match:
                sys.exit(f"FAIL  unparsed component: {statement[:80]}")
            cells[match.group(1)] = (match.group(2), "UNPLACED", None)
            continue
        name, master, status, x, y, orient = match.groups()
        cells[name] = (master, status, (int(x), int(y), orient))
    return cells


# WIRING
# A net's wiring as a sorted list of pieces (wire segments, vias and patches with * resolved), so
# that the order in which the paths are written does not count
def pieces(wiring, net):
    found = []
    for path in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        at = 1
        while at < len(tokens):
            token = tokens[at]
            if token == "(":
                end = tokens.index(")", at)
                values = tokens[at + 1:end]
                if len(values) < 2:
                    sys.exit(f"FAIL  unparsed point in net {net}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2:]
                if point is not None:
                    found.append(("wire", layer, *sorted([point, (x, y)]), tuple(extension)))
                point = (x, y)
                at = end + 1
            elif token == "RECT":
                end = tokens.index(")", at)
                found.append(("rect", layer, point, tuple(tokens[at + 2:end])))
                at = end + 1
            elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                found.append(("mark", token, tuple(tokens[at + 1:at + 2]) if token != "TAPER" else ()))
                at += 1 if token == "TAPER" else 2
            else:
                found.append(("via", token, point))
                at += 1
    return sorted(found, key=repr)


def nets(statements):
    found = {}
    for statement in statements:
        match = re.match(r"- (\S+)(.*);$", statement)
        if not match:
            sys.exit(f"FAIL  unparsed net: {statement[:80]}")
        name, rest = match.groups()
        head, _, wiring = rest.partition("+ ROUTED")
        if not _:
            head, _, wiring = rest.partition("+ FIXED")
        wiring = re.split(r"\s\+\s(?!RECT)", wiring)[0] if wiring else ""
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head.split(" + ")[0]))
        found[name] = (pins, pieces(wiring, name))
    return found


before = sections(args.before, ["COMPONENTS", "SPECIALNETS", "NETS"])
after = sections(args.after, ["COMPONENTS", "SPECIALNETS", "NETS"])

# CELLS
old_cells = components(before["COMPONENTS"])
new_cells = components(after["COMPONENTS"])
added = sorted(set(new_cells) - set(old_cells))
removed = sorted(set(old_cells) - set(new_cells))
kept = sorted(set(old_cells) & set(new_cells))
resized = [name for name in kept if old_cells[name][0] != new_cells[name][0]]
moved = [name for name in kept if old_cells[name][1:] != new_cells[name][1:]]

# NETS
old_nets = nets(before["NETS"])
new_nets = nets(after["NETS"])
pins_changed = set()
wiring_changed = set()
for name in set(old_nets) | set(new_nets):
    old = old_nets.get(name, (frozenset(), []))
    new = new_nets.get(name, (frozenset(), []))
    if old[0] != new[0]:
        pins_changed.add(name)
    if old[1] != new[1]:
        wiring_changed.add(name)
special_changed = before["SPECIALNETS"] != after["SPECIALNETS"]

# REPORT
lines = []
failed = 0


def result(ok, text, names=()):
    global failed
    lines.append(f"{'PASS' if ok else 'FAIL'}  {text}")
    lines.extend(f"        {name}" for name in sorted(names))
    failed += not ok


lines.append(f"before {args.before}: {len(old_cells)} cells, {len(old_nets)} nets")
lines.append(f"after  {args.after}: {len(new_cells)} cells, {len(new_nets)} nets")
result(not added, f"cells added: {len(added)}", added)
result(not removed, f"cells removed: {len(removed)}", removed)
result(not moved, f"cells moved: {len(moved)}", moved)
result(not resized, f"cells resized: {len(resized)}", resized)
result(not special_changed, f"supply wiring changed: {'yes' if special_changed else 'no'}")
lines.append(f"nets with other pins: {len(pins_changed)}")
lines.extend(f"        {name}" for name in sorted(pins_changed))
result(wiring_changed == pins_changed, f"nets rerouted: {len(wiring_changed)}, of which "
       f"{len(wiring_changed - pins_changed)} with the same pins", wiring_changed - pins_changed)
# A net left with one pin needs no wire
unwired = {name for name in pins_changed - wiring_changed if len(new_nets.get(name, (frozenset(),))[0]) > 1}
if unwired:
    result(False, f"nets with other pins and the same wiring: {len(unwired)}", unwired)
if args.edited:
    edited = {line.strip() for line in open(args.edited) if line.strip()}
    result(edited == pins_changed, f"nets that the ECO script changed: {len(edited)}, "
           f"{len(edited ^ pins_changed)} unlike the DEF's", edited ^ pins_changed)

with open(args.report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
