# Layout picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = sys.argv[1]
png_file = sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else ""

# Read the macros and pins from the DEF
# Only the sections ahead of NETS are parsed, which hold the die, the components and the pins.
units = 1000
die = None
macros = []
pins = []
pin = None
with open(def_file) as stream:
    section = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
            section = None
            if words[1] == "PINS":
                break
        elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
            place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            macros.append((words[1], int(place.group(1)), int(place.group(2)), place.group(3)))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1]}
            placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if pin is not None and placed:
                pins.append((pin["name"], int(placed.group(1)), int(placed.group(2))))
                pin = None
if die is None or not macros or not pins:
    sys.exit(f"layout_picture: FAIL, no die, macro or pin found in {def_file}")
print(f"Found {len(macros)} macros and {len(pins)} pins in {def_file}")

# Read the layout with the kit's LEF views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
)]
lefdef.macro_resolution_mode = 1
print(f"Reading {def_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", "6")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
dbu = layout.dbu
scale = 1.0 / (units * dbu)

# Draw the macro outlines, names and pin marks on layers of their own
macro_width, macro_height = None, None
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        box = cell.bbox()
        macro_width, macro_height = box.width(), box.height()
outline_layer = layout.layer(1000, 0, "macro outline")
name_layer = layout.layer(1001, 0, "macro name")
pin_layer = layout.layer(1002, 0, "pin")
for name, x, y, orient in macros:
    left, bottom = int(x * scale), int(y * scale)
    box = db.Box(left, bottom, left + macro_width, bottom + macro_height)
    frame = db.Region(box) - db.Region(box.enlarged(-int(0.8 / dbu), -int(0.8 / dbu)))
    top.shapes(outline_layer).insert(frame)
    label = re.sub(r"\\", "", name).replace(".u_sram.u_macro", "").replace(".u_macro", "").replace("u_", "")
    label = re.sub(r"_bank\[(\d)\]", r"\n\1", label).replace("_book", "")
    text = db.Text(label, db.Trans(box.center()))
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    top.shapes(name_layer).insert(text)
mark = int(0.9 / dbu)
for name, x, y in pins:
    centre = db.Point(int(x * scale), int(y * scale))
    top.shapes(pin_layer).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))

# Show cells faintly, wires fainter, and the marks on top
view.max_hier()
view.add_missing_layers()
shown = {"M1": "#a8a8a8", "M4": "#e8dca0"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    number = properties.source_layer
    name = properties.source_name or ""
    layer_name = name.split(".")[0]
    properties.visible = False
    if number == 1000:
        properties.visible = True
        properties.fill_color = properties.frame_color = 0x1f3f9f
        properties.dither_pattern = 0
    elif number == 1001:
        properties.visible = True
        properties.frame_color = properties.fill_color = 0x000000
    elif number == 1002:
        properties.visible = True
        properties.fill_color = properties.frame_color = 0xd02020
        properties.dither_pattern = 0
    elif name in ("M1", "M1.OBS", "M4.OBS"):
        properties.visible = True
        properties.fill_color = properties.frame_color = int(shown[layer_name][1:], 16)
        properties.dither_pattern = 2
        properties.transparent = True
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("bg-color", "#ffffff")
view.zoom_box(db.DBox(die[0] / units - 4, die[1] / units - 4, die[2] / units + 4, die[3] / units + 4))

# Save the picture
view.save_image(png_file, 1600, 960)
print(f"Wrote {png_file}")
