# prec_slice layout picture

source [file dirname [info script]]/settings.tcl
set stage_dir [file normalize $::env(STAGE_DIR)]
set odb [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$stage_dir/4_place.odb"}]
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $odb

# Draw through KLayout, since save_image writes nothing without a display
# The DEF and the drawing script are scratch files of this run.
set def $report_dir/image.def
set png $report_dir/[file rootname [file tail $odb]].png
write_def $def

set lefs [list $tech_lef [cell_lef R] [cell_lef L] [cell_lef SL] {*}$macro_lefs]
set script $report_dir/image.py
set file [open $script w]
puts $file [string map [list @LEFS@ "\"[join $lefs {", "}]\"" @DEF@ $def @PNG@ $png] {
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [@LEFS@]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_regions = True
layout = pya.Layout()
layout.read("@DEF@", options)
top = layout.top_cell()

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("prec_slice")
colors = {}
def layer(name, color):
    index = picture.layer(len(colors) + 1, 0, name)
    colors[index] = color
    return index

macros = layer("macros", 0xc8c8c8)
cells = layer("cells", 0x3060c0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("TAPCELL"):
        continue
    canvas.shapes(macros if name.startswith("fake") else cells).insert(instance.bbox())
for source, color in (("PLACEMENT_BLK", 0xff4040), ("M4.PIN", 0xffff00), ("M5.PIN", 0xffff00), ("M7.PIN", 0xff80ff)):
    target = layer(source, color)
    for index in layout.layer_indexes():
        if layout.get_info(index).name == source:
            canvas.shapes(target).insert(top.shapes(index))
canvas.shapes(layer("die", 0xffffff)).insert(top.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
for index, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % picture.get_info(index).layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = {0xffffff: 1, 0xff4040: 5, 0x3060c0: 3}.get(color, 0)
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image("@PNG@", 1200, 820)
}]
close $file
exec klayout -b -r $script
file delete $def
puts "image: $png"
