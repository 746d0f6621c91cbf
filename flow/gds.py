import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of every cell and block")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READER SETTINGS
# The LEFs give only the pins and the vias. Every cell must come from a GDS, so the outline, region
# and blockage layers, which the map has no GDS layer for, are left out.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

cell_layouts = []
drawn = set()
for path in args.gds:
    cells = db.Layout()
    cells.read(path)
    cell_layouts.append(cells)
    drawn.update(cell.name for cell in cells.each_cell())
config.macro_layouts = cell_layouts

# MERGE
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
missing = sorted(name for name in used if name not in drawn and not name.startswith(config.via_cellname_prefix))
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Without the time of writing, the same layout gives the same file, so that a block written again
# from an unchanged DEF stays the block that its sign-off run judged
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}: {top.name}, {len(used)} masters, {top.bbox().width() * layout.dbu:.2f} x "
      f"{top.bbox().height() * layout.dbu:.2f} um")
