# GDS merge

import re
import sys

import pya

# Take the inputs from the command line (klayout -rd NAME=VALUE)
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
technology_file = globals()["technology_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()
allow_empty = re.compile(globals()["allow_empty"])
top_name = globals()["top_name"]


def say(message):
    print(f"gds: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Names of the cells and macros that the LEF files define
lef_masters = set()
for path in lef_files:
    with open(path) as lef:
        lef_masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

# Read the DEF with the platform's layer map. The LEF files are named with
# their full paths, because the technology file names its own relative to the
# DEF's folder, and vias are lost without a warning when that misses.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Leave out the placement blockages and regions, which the layer map has no
# layer for and which are no mask shapes
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
say(f"reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF holds no cell {top_name}")

# Empty the cells that stand for LEF masters, so that the kit's layouts take
# their place. Via cells keep the geometry that the DEF reader gave them.
used = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in lef_masters:
        cell.clear()
        used.add(cell.name)
say(f"{len(used)} masters placed")

# Merge the kit's cell layouts by name
for path in cell_gds_files:
    say(f"merging {path}")
    layout.read(path)

# Drop the kit's cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that every placed master has a layout, but the macros that have none
missing = []
black_boxes = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        (black_boxes if allow_empty.fullmatch(name) else missing).append(name)
if missing:
    fail(f"{len(missing)} masters have no layout: {', '.join(missing[:10])}")
say(f"black boxes without layout: {', '.join(black_boxes) or 'none'}")

# Write the merged layout, without a time stamp, so that the same layout
# always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
say(f"wrote {gds_out}")
