#!/usr/bin/env python3

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


def read_arcs(path):
    """Largest value of each table of each arc, keyed by pin, related pin, timing type and table."""
    arcs = {}
    pin = related = kind = None
    depth = 0
    timing_depth = None
    text = open(path).read()
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|values\s*\(([^)]*)\)|\{|\}',
                             text):
        token = match.group(0)
        if match.group(1):
            depth += 1
            if match.group(1) == "pin":
                pin = match.group(2)
            elif match.group(1) == "timing":
                timing_depth = depth
                related = kind = None
            elif match.group(1) in TABLES and timing_depth is not None:
                table = match.group(1)
        elif match.group(3):
            if match.group(3) == "related_pin":
                related = match.group(4)
            elif match.group(3) == "timing_type":
                kind = match.group(4)
        elif match.group(5) is not None and timing_depth is not None:
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group(5))]
            if values:
                arcs[(pin, related or "-", kind or "combinational", table)] = max(values)
        elif token == "{":
            depth += 1
        elif token == "}":
            if timing_depth is not None and depth == timing_depth:
                timing_depth = None
            depth -= 1
    if not arcs:
        raise ValueError(f"{path}: no timing arc read")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    args = parser.parse_args()
    try:
        before = read_arcs(args.before)
        after = read_arcs(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = []
    for key in sorted(set(before) & set(after)):
        change = (after[key] - before[key]) * 1000.0
        if abs(change) >= args.threshold_ps:
            moved.append((key, before[key], after[key], change))

    print(f"{len(before)} tables before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} moved by {args.threshold_ps:g} ps or more")
    for key in added:
        print("added   " + " ".join(str(part) for part in key))
    for key in removed:
        print("removed " + " ".join(str(part) for part in key))
    for (pin, related, kind, table), old, new, change in moved:
        print(f"moved   {pin} from {related} ({kind}) {table}: {old:.4f} -> {new:.4f} ns ({change:+.1f} ps)")
    sys.exit(1 if added or removed else 0)


if __name__ == "__main__":
    main()
