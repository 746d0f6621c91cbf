#!/usr/bin/env python3
import fnmatch
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

level, pending, *reports = sys.argv[1:]
if not reports:
    sys.exit("FAIL  no timing report given")

# WORST SLACK BY CHECK AND CORNER
worst = {}
for report in reports:
    text = open(report).read()
    paths = text.split("Startpoint: ")[1:]
    if not paths:
        sys.exit(f"FAIL  no paths in {report}")
    for path in paths:
        start = path.split()[0]
        end = re.search(r"^Endpoint: (\S+)", path, re.M)
        kind = re.search(r"^Path Type: (min|max)", path, re.M)
        corner = re.search(r"^Corner: (\S+)", path, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not end or not kind or not slack or not corner or corner.group(1) not in CORNERS:
            sys.exit(f"FAIL  unparsed path from {start} in {report}")
        if "(recovery check" in path:
            check = "recovery"
        elif "(removal check" in path:
            check = "removal"
        else:
            check = "setup" if kind.group(1) == "max" else "hold"
        value = float(slack.group(1))
        if slack.group(2) == "VIOLATED":
            value = min(value, -0.001)
        item = f"{check}/func/{CORNERS[corner.group(1)]}"
        if item not in worst or value < worst[item][0]:
            worst[item] = (value, start, end.group(1))

# PENDING ROWS
# A row's key is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM, as sign-off reads it
keys = []
try:
    for line in open(pending):
        line = line.split("#")[0].strip()
        if line:
            keys.append(line.split()[0])
except FileNotFoundError:
    pass

def listed(item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[1] != "slack" or not fnmatch.fnmatchcase(level, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None

failed = 0
for item, (value, start, end) in sorted(worst.items()):
    summary = f"{level} {item}: worst slack {value:.3f} ns, {start} -> {end}"
    if value >= 0:
        print(f"PASS  {summary}")
    elif listed(item):
        print(f"OPEN  {summary}, pending as {listed(item)}")
    else:
        print(f"FAIL  {summary}, not in {pending}")
        failed += 1
sys.exit(1 if failed else 0)
