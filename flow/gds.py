# prec_slice GDS stream and layout picture

import os
import re
import sys

import pya

# Arguments come from klayout -rd
design = globals().get("design", "prec_slice")
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
png_out = globals()["png_out"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split(",")
gds_files = globals()["gds_files"].split(",")
black_boxes = re.compile(globals().get("black_boxes", "fake.*"))

# Read the DEF with the platform's layer map
# The LEF paths in the technology file count from the DEF's folder, so absolute ones are given here instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print("gds: reading %s" % def_file, flush=True)
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit("gds: FAIL, no cell %s in %s" % (design, def_file))

# Find the cells that the GDS libraries hold
library_cells = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

# Clear every cell abstract, keeping the router's via cells
lef_macros = set()
for path in lef_files:
    with open(path) as lef:
        lef_macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
missing = []
boxes = []
for cell in layout.each_cell():
    if cell.name not in lef_macros:
        continue
    if black_boxes.fullmatch(cell.name):
        boxes.append(cell.name)
    elif cell.name not in library_cells:
        missing.append(cell.name)
    cell.clear()
if missing:
    sys.exit("gds: FAIL, no GDS for %s" % ", ".join(sorted(missing)))
print("gds: black boxes %s" % ", ".join(sorted(boxes)), flush=True)

# Merge the cell layouts
for path in gds_files:
    print("gds: merging %s" % path, flush=True)
    layout.read(path)

# Keep only the design's hierarchy and write it
keep = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
    layout.delete_cell(index)
# Leave the library and cell dates out, so that two builds of one database give the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
print("gds: wrote %s, %.1f MB" % (gds_out, os.path.getsize(gds_out) / 1e6), flush=True)

# Draw the routing layers, small
picture = pya.LayoutView()
index = picture.load_layout(gds_out, False)
picture.max_hier()
colors = {19: 0x808080, 20: 0x4060ff, 30: 0x40c040, 40: 0xffb000, 50: 0xff4040, 60: 0xc040ff, 70: 0x00c0c0, 80: 0x606060, 90: 0x404040}
picture.clear_layers()
for layer, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layer, index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if layer < 80 else 0
    picture.insert_layer(picture.end_layers(), node)
picture.set_config("background-color", "#000000")
picture.zoom_fit()
picture.save_image(png_out, 900, 600)
print("gds: picture %s, %.0f kB" % (png_out, os.path.getsize(png_out) / 1e3), flush=True)
