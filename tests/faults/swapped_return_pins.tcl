# Two return-link pins out of bit order

# Swap the pin shapes of rtn_in[10] and rtn_in[11] on the north edge, as a hand edit of the pin placement might.
# rtn_in[11] then lies west of rtn_in[10], and neither sits over its rtn_out bit any more.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each pin's layer and box
set shapes {}
foreach bit {10 11} {
  set bterm [$block findBTerm "rtn_in\[$bit\]"]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    error "swapped_return_pins: rtn_in\[$bit\] has no single pin"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list $bpin $box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "swapped_return_pins: rtn_in\[$bit\] on [[$box getTechLayer] getName] at x [expr {[$box xMin] / double($dbu)}] to [expr {[$box xMax] / double($dbu)}] um"
}

# Give each pin the other's shape
lassign $shapes first second
foreach shape $shapes {
  odb::dbBox_destroy [lindex $shape 1]
}
foreach own [list $first $second] other [list $second $first] {
  odb::dbBox_create [lindex $own 0] [lindex $other 2] {*}[lrange $other 3 6]
}
puts "swapped_return_pins: rtn_in\[10\] and rtn_in\[11\] swapped"
write_db $::env(FAULT_OUT)
