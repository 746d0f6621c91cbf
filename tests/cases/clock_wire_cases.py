import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from buffer_count import read_libraries
from clock_wire import SRAM, place, read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--detour", type=float, required=True, help="um")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)

cells = read_libraries(args.liberty)
_, _, macros = read_lef(args.lef)
scale, components, _, _ = read_def(args.def_path, set())
sram = sorted(name for name, (cell, _, _) in components.items() if SRAM.match(cell))[0]
cell = components[sram][0]
clock = sorted(cells[cell].memory_clocks())[0]
_, _, _, nets = read_def(args.def_path, {sram})
name, (pins, body) = next((name, item) for name, item in nets.items() if (sram, clock) in item[0])
driver = next((owner, pin) for owner, pin in pins
              if owner in components and cells[components[owner][0]].pins.get(pin) == "output")
(out / "pin.txt").write_text(f"{sram}/{clock}\n")


def pin_point(instance, pin):
    master, origin, orient = components[instance]
    layer, *rect = macros[master]["pins"][pin][0]
    x0, y0, x1, y1 = place(rect, origin, orient, macros[master]["size"])
    return layer, round((x0 + x1) / 2 * scale), round((y0 + y1) / 2 * scale)


# DETOUR
# The net's wiring is replaced by one on Metal2 that leaves the driver, runs the detour north and
# comes back down onto the SRAM pin, with a via where the driver's pin is on Metal1
text = Path(args.def_path).read_text()
start_layer, x0, y0 = pin_point(*driver)
end_layer, x1, y1 = pin_point(sram, clock)
if end_layer != "Metal2" or start_layer not in ("Metal1", "Metal2"):
    sys.exit(f"pins on {start_layer} and {end_layer}, the detour is drawn from Metal1 or Metal2 to Metal2")
north = max(y0, y1) + round(args.detour / 2 * scale)
route = f"+ ROUTED Metal2 ( {x0} {y0} ) ( * {north} ) ( {x1} * ) ( * {y1} )"
if start_layer == "Metal1":
    route += f"\n      NEW Metal1 ( {x0} {y0} ) Via1_XY"
head, routed = body.split("+ ROUTED", 1) if "+ ROUTED" in body else (body, "")
tail = re.search(r"\+ (USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b.*", routed, re.S)
detour_body = head + route + (" " + tail.group(0) if tail else " ")
old = f"- {name}{body};"
if text.count(old) != 1:
    sys.exit(f"net {name} not found once in {args.def_path}")
(out / "detour.def").write_text(text.replace(old, f"- {name}{detour_body};"))

# UNROUTED
(out / "unrouted.def").write_text(text.replace(old, f"- {name}{head};"))
