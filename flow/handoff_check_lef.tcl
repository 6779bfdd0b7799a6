# Abstract check

source [file dirname [info script]]/settings.tcl

set database $::env(HANDOFF_DB)
set lef $::env(HANDOFF_LEF)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "handoff_check_lef: $message"
  } else {
    puts "handoff_check_lef: FAIL, $message"
    incr failures
  }
}

# Read the abstract beside the design
read_lef -library $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster [$block getName]]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "handoff_check_lef: FAIL, $lef has no macro [$block getName]"
  exit 1
}

# Compare size and pins with the design
check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy] (database units)"
set missing {}
set wrong {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    lappend missing [$bterm getName]
    continue
  }
  set bterm_layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
    [$box getTechLayer] getName}]]
  set mterm_layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
    [$box getTechLayer] getName}]]
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType] || $mterm_layers ne $bterm_layers} {
    lappend wrong [$bterm getName]
  }
}
set pins [llength [$master getMTerms]]
set ports [llength [$block getBTerms]]
check [expr {$pins == $ports && ![llength $missing]}] \
  "$pins pins for $ports ports[expr {[llength $missing] ? ", missing [join [lrange $missing 0 3] {, }]" : ""}]"
check [expr {![llength $wrong]}] \
  "[llength $wrong] pins differ from their port in direction, use or layer[expr {[llength $wrong] ? ": [join [lrange $wrong 0 3] {, }]" : ""}]"

# Check the supply pins on the top supply layer
set supply_layer [lindex $supply_only_layers end]
foreach name {VDD VSS} use {POWER GROUND} {
  set mterm [$master findMTerm $name]
  set layers {}
  set shapes 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
  }
  check [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && [lsort -unique $layers] eq $supply_layer}] \
    "$name, use [expr {$mterm eq "NULL" ? "none" : [$mterm getSigType]}], $shapes shapes on [lsort -unique $layers]"
}

# Check the obstructions: each layer up to the top signal layer covered edge to edge
set top_signal [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set covered {}
set other {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
    lappend covered $layer
  } else {
    lappend other $layer
  }
}
set expected {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_signal} {
    lappend expected [$layer getName]
  }
}
check [expr {[lsort $covered] eq [lsort $expected]}] "obstructions cover [join [lsort -dictionary $covered] {, }]"
check [expr {[lsort -unique $other] in [list {} [lindex $supply_only_layers 0]]}] \
  "[llength $other] other obstructions, on [expr {[llength $other] ? [join [lsort -unique $other] {, }] : "no layer"}]"

if {$failures} {
  puts "handoff_check_lef: FAIL, $lef does not match [file tail $database]"
  exit 1
}
puts "handoff_check_lef: $lef passed"
