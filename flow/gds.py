# Giske-TAS GDS stream

import glob
import os
import re
import sys
import time

import klayout.db as db

design = "giske_tas"
build = os.environ.get("BUILD", "build/giske_tas")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
stage = os.environ.get("GDS_STAGE", "6_final")
def_file = os.path.join(build, stage + ".def")
gds_file = os.path.join(build, stage + ".gds")
start = time.time()

# Take the reader's layer map from the platform's technology
# Its LEF paths count from the DEF's folder, so every LEF is named here by its full path:
# a LEF that is not found leaves the routes without their vias, with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeram7_64x256.lef")]
for path in lefdef.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"Missing LEF {path}")

# Put pins on datatype 251
# The reader ignores the technology's pin datatype and would put pins on datatype 2, where
# the checks do not read them as metal.
lefdef.pins_datatype = 251
lefdef.lef_pins_datatype = 251

# Leave out placement blockages and regions
# The map has no layer for them, so the reader would give them a free layer number.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Read the routed design
print(f"Reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
print(f"Read {layout.cells()} cells, {vias} of them vias", flush=True)
if vias == 0:
    sys.exit("The DEF was read without vias")
pins = sum(top.shapes(index).size() for index in layout.layer_indexes() if layout.get_info(index).datatype == 251)
print(f"Read {pins} pin shapes on datatype 251", flush=True)
if pins == 0:
    sys.exit("The DEF was read without pins on datatype 251")

# Empty the cells that the LEFs drew
# Vias stay, since the reader builds them from the technology LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the kit's cell layouts
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    print(f"Merging {path}", flush=True)
    layout.read(path)

# Keep only the design's own tree
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# Stop on cells without a layout
# The kit has no layout of the SRAM, which therefore stays an empty cell that the checks
# read as a black box from its LEF pins.
black_box = re.compile(r"fakeram7_64x256$")
missing = [cell.name for cell in stream.each_cell() if cell.is_empty() and not black_box.match(cell.name)]
boxes = [cell.name for cell in stream.each_cell() if cell.is_empty() and black_box.match(cell.name)]
if missing:
    sys.exit(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")
print(f"Left as black boxes: {', '.join(boxes) or 'none'}", flush=True)
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"Cells outside the design's tree: {', '.join(orphans[:10])}")

# Write without timestamps, so that a rerun gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(gds_file, save)
print(f"Wrote {gds_file} with {stream.cells()} cells in {time.time() - start:.0f} s", flush=True)
