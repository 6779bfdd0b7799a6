# Layout picture for the README

source [file join [file dirname [info script]] .. flow settings.tcl]
set stage_dir [file normalize $::env(STAGE_DIR)]
set odb [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$stage_dir/7_eco.odb"}]
set png [file normalize [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "runs/layout.png"}]]
if {![file exists $odb]} {
  puts "layout_picture: FAIL, $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Format a box in um for the drawing script
proc box_text {box} {
  global dbu
  return [format "(%.3f, %.3f, %.3f, %.3f)" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Read the cells to mark, when PICTURE_MARK names a list of them
set marked [dict create]
if {[info exists ::env(PICTURE_MARK)]} {
  set file [open $::env(PICTURE_MARK)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      dict set marked [string trim $line] 1
    }
  }
  close $file
}

# Collect macros, station cells, marked cells and the other cells
set macros {}
set stations {}
set cells {}
set marks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $marked [string map {\\ ""} [$inst getName]]]} {
    set box [$inst getBBox]
    lappend marks [format "(%.3f, %.3f, %.3f, %.3f)" [expr {[$box xMin] / $dbu - 0.4}] [expr {[$box yMin] / $dbu - 0.4}] \
      [expr {[$box xMax] / $dbu + 0.4}] [expr {[$box yMax] / $dbu + 0.4}]]
  }
  if {[$master isBlock]} {
    lappend macros [box_text [$inst getBBox]]
  } elseif {[$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]]} {
    lappend stations [box_text [$inst getBBox]]
  } elseif {![string match FILLER* $name] && ![string match TAPCELL* $name]} {
    lappend cells [box_text [$inst getBBox]]
  }
}

# Collect the top supply straps
set straps {M8 {} M9 {}}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {[dict exists $straps $layer]} {
        dict lappend straps $layer [box_text $wire]
      }
    }
  }
}

# Collect the pins
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni {M8 M9}} {
        lappend pins [box_text $box]
      }
    }
  }
}
set die [box_text [$block getDieArea]]
set corridor_box [format "(%.3f, 0.0, %.3f, %.3f)" [lindex $corridor 0] [lindex $corridor 1] \
  [expr {[[$block getDieArea] yMax] / $dbu}]]
puts "layout_picture: [llength $macros] macros, [llength $stations] station cells, [llength $cells] cells, [llength $marks] marked"

# Draw through KLayout
set script [file rootname $png].py
set file [open $script w]
puts $file "import pya"
puts $file "die = $die"
puts $file "corridor = $corridor_box"
foreach {var items} [list macros $macros stations $stations cells $cells marks $marks pins $pins m8 [dict get $straps M8] m9 [dict get $straps M9]] {
  puts $file "$var = \[[join $items ", "]\]"
}
puts $file [string map [list @PNG@ $png] {
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("prec_slice")
styles = []

def draw(boxes, fill, frame, dither, name):
    index = picture.layer(len(styles) + 1, 0, name)
    for box in boxes:
        canvas.shapes(index).insert(pya.DBox(*box))
    styles.append((index, fill, frame, dither))

draw(cells, 0x284878, 0x284878, 0, "cells")
draw(m8, 0x806020, 0x4a3a18, 1, "M8 straps")
draw(m9, 0xc09030, 0xb08830, 1, "M9 straps")
draw(macros, 0xb0b0b0, 0xffffff, 0, "macros")
draw(stations, 0xff5030, 0xff5030, 0, "return-link stations")
draw([corridor], 0x40ff40, 0x40ff40, 1, "corridor")
draw(marks, 0xff40ff, 0xff40ff, 0, "marked cells")
draw(pins, 0xffff40, 0xffff40, 0, "pins")
draw([die], 0xffffff, 0xffffff, 1, "die")

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % picture.get_info(index).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image("@PNG@", 900, 610)
}]
close $file
exec klayout -b -r $script
file delete $script
puts "layout_picture: wrote $png"
