# Pin order of the block

# Read PIN_DB, or else the final database of STAGE_DIR
set stage_dir $::env(STAGE_DIR)
set input [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : "$stage_dir/7_eco.odb"}]
puts "pin_order: reading $input"
if {![file exists $input]} {
  puts "pin_order: FAIL, $input is missing"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set design [$block getName]
set output [expr {[info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : "$stage_dir/$design.pins"}]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "pin_order: FAIL, $message"
  incr failures
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Sort the signal pins onto their edges
set edges {north east south west}
set pins [dict create north {} east {} south {} west {}]
set inside {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ ""} [$bterm getName]]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend unplaced $name
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
    set key $x
    set span [list [$box xMin] [$box xMax]]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set key $x
    set span [list [$box xMin] [$box xMax]]
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
    set key $y
    set span [list [$box yMin] [$box yMax]]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set key $y
    set span [list [$box yMin] [$box yMax]]
  } else {
    lappend inside $name
    continue
  }
  dict lappend pins $edge [list $key $name [string tolower [$bterm getIoType]] $layer $x $y $span]
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] ports without exactly one pin: [lrange $unplaced 0 4]"
}
if {[llength $inside]} {
  fail "[llength $inside] pins off the die edge: [lrange $inside 0 4]"
}

# Number the pins along each edge, west to east or south to north
set order {}
set rows {}
foreach edge $edges {
  set position 0
  foreach pin [lsort -integer -index 0 [dict get $pins $edge]] {
    lassign $pin key name direction layer x y span
    dict set order $name [list $edge $position $direction $layer $x $y $span]
    lappend rows [format "%-5s %3d %-18s %-6s %s %s %s" $edge $position $name $direction $layer [um $x] [um $y]]
    incr position
  }
  puts "pin_order: $edge edge, $position pins"
}

# Check the return link
# Slices abut north to south, so rtn_out bit i of one slice must land under rtn_in bit i of the next: same layer,
# same track and same width, with the bits in one order along both edges.
set bits 0
while {[dict exists $order "rtn_in\[$bits\]"] || [dict exists $order "rtn_out\[$bits\]"]} {
  incr bits
}
if {$bits == 0} {
  fail "no rtn_in or rtn_out pins"
}
set misplaced 0
set last_position {north -1 south -1}
set window {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set pair {}
  foreach port {rtn_in rtn_out} edge {north south} {
    set name "$port\[$bit\]"
    if {![dict exists $order $name]} {
      fail "$name is missing"
      incr misplaced
      continue
    }
    lassign [dict get $order $name] pin_edge position direction layer x y span
    if {$pin_edge ne $edge} {
      fail "$name is on the $pin_edge edge, not the $edge edge"
      incr misplaced
    }
    if {$position <= [dict get $last_position $edge]} {
      fail "$name is out of bit order on the $edge edge (position $position)"
      incr misplaced
    }
    dict set last_position $edge $position
    lappend pair [list $layer {*}$span]
    dict lappend window $edge {*}$span
  }
  if {[llength $pair] == 2 && [lindex $pair 0] ne [lindex $pair 1]} {
    lassign [lindex $pair 0] layer_in low_in high_in
    lassign [lindex $pair 1] layer_out low_out high_out
    fail "rtn_in\[$bit\] ($layer_in, x [um $low_in] to [um $high_in]) and rtn_out\[$bit\]\
      ($layer_out, x [um $low_out] to [um $high_out]) are not aligned"
    incr misplaced
  }
}
if {[dict exists $window north] && [dict exists $window south]} {
  foreach edge {north south} {
    set spans [dict get $window $edge]
    dict set window $edge [list [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
  }
  lassign [dict get $window north] north_low north_high
  lassign [dict get $window south] south_low south_high
  if {$north_low != $south_low || $north_high != $south_high} {
    fail "return-link windows differ: north x [um $north_low] to [um $north_high], south x [um $south_low] to [um $south_high]"
  }
  puts "pin_order: return link, $bits bits, $misplaced faults, windows north x [um $north_low] to [um $north_high],\
    south x [um $south_low] to [um $south_high]"
}

# Write one file, edge by edge
set file [open $output w]
puts $file "# Pin order of $design, generated by scripts/pin_order.tcl from [file tail $input]"
puts $file "# Die [um [$die dx]] x [um [$die dy]] um, origin at the lower left corner. Edges in the order north, east, south,"
puts $file "# west, pins numbered west to east or south to north. Positions are pin centres in um. VDD and VSS are M9 straps."
puts $file "# edge position pin direction layer x y"
puts $file [join $rows \n]
close $file
puts "pin_order: [dict size $order] pins in $output"

if {$failures} {
  puts "pin_order: FAIL, the pin order has $failures faults"
  exit 1
}
puts "pin_order: return link aligned"
