import argparse
import re
import shutil
import sys
from pathlib import Path

TOGGLES = re.compile(r"\(TC (\d+)\)")
HOT_FACTOR = 100

parser = argparse.ArgumentParser()
parser.add_argument("--capture", required=True, help="the capture case of make test-drop")
parser.add_argument("--activity", required=True, help="the simulator's runs")
parser.add_argument("--copies", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
capture, activity, out = Path(arguments.capture), Path(arguments.activity), Path(arguments.out)

# HOT
# Every toggle count of the capture case a hundred times higher, at both levels
(out / "hot").mkdir(parents=True)
for name in arguments.copies + ["fw_top"]:
    text = (capture / f"{name}.saif").read_text()
    hot, count = TOGGLES.subn(lambda match: f"(TC {HOT_FACTOR * int(match.group(1))})", text)
    if not count:
        sys.exit(f"no toggle count in {capture / name}.saif")
    (out / "hot" / f"{name}.saif").write_text(hot)

# CUT
# The top's activity without every third cell, beside the capture case's slices
(out / "cut").mkdir()
shutil.copytree(capture / "fw_slice", out / "cut" / "fw_slice")
lines = (capture / "fw_top.saif").read_text().splitlines(keepends=True)
kept = []
cell = 0
skip = False
for line in lines:
    if line.startswith("(INSTANCE ") and kept and not kept[-1].startswith("(DURATION"):
        cell += 1
        skip = cell % 3 == 0
    if not skip:
        kept.append(line)
    if skip and line == "))\n":
        skip = False
if cell < 3:
    sys.exit(f"no cells in {capture / 'fw_top.saif'}")
(out / "cut" / "fw_top.saif").write_text("".join(kept))
powers = []
for copy in arguments.copies:
    summary = dict(line.split(" ", 1) for line in (capture / "fw_slice" / copy / "summary.txt").read_text().splitlines())
    powers.append(f"{copy} {summary['power']}")
(out / "cut" / "powers").write_text(" ".join(powers) + "\n")

# EMPTY AND WINDOW
# An empty run, and the shift run with a window 20 ns longer than its testbench's
(out / "empty.saif").write_text("")
shutil.copy(activity / "shift.log", out / "empty.log")
text = (activity / "shift.saif").read_text()
longer, count = re.subn(r"^\(DURATION (\d+)\)$", lambda match: f"(DURATION {int(match.group(1)) + 20000})", text,
                        count=1, flags=re.M)
if not count:
    sys.exit(f"no window in {activity / 'shift.saif'}")
(out / "window.saif").write_text(longer)
shutil.copy(activity / "shift.log", out / "window.log")
