#!/usr/bin/env python3
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pending import read_keys

level, pending, route_log, final_log = sys.argv[1:5]

# ROUTER FIGURES
# The last check of the final stage counts the design rule violations, and the route stage's wiring
# check counts opens and dangling wires
def last(pattern, path):
    found = re.findall(pattern, open(path).read(), re.M)
    if not found:
        sys.exit(f"FAIL  no '{pattern}' in {path}")
    return int(found[-1])

figures = {
    "drc": last(r"Number of violations = (\d+)", final_log),
    "wiring": last(r"check_wiring: (\d+) faults", route_log),
}

# PENDING ROWS
# The router's own counts go under the project's key router:LEVEL:ITEM, apart from sign-off's checks
keys = read_keys(pending)

def listed(item):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 3 and parts[0] == "router" and fnmatch.fnmatchcase(level, parts[1]) \
                and fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None

failed = 0
for item, count in figures.items():
    summary = f"{level} router/{item}: {count}"
    if count == 0:
        print(f"PASS  {summary}")
    elif listed(item):
        print(f"OPEN  {summary}, pending as {listed(item)}")
    else:
        print(f"FAIL  {summary}, not in {pending}")
        failed += 1
sys.exit(1 if failed else 0)
