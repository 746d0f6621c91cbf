#!/usr/bin/env python3
import re
import sys

from pending import read_keys, slack_key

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
keys = read_keys(pending)
failed = 0
for item, (value, start, end) in sorted(worst.items()):
    summary = f"{level} {item}: worst slack {value:.3f} ns, {start} -> {end}"
    key = slack_key(keys, level, item)
    if value >= 0:
        print(f"PASS  {summary}")
    elif key:
        print(f"OPEN  {summary}, pending as {key}")
    else:
        print(f"FAIL  {summary}, not in {pending}")
        failed += 1
sys.exit(1 if failed else 0)
