# prec_slice placement

source [file dirname [info script]]/settings.tcl
set library_corner $slow_corner
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/3_scan.odb

# Read the constraints, keeping the warnings for the checks
utl::redirectStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_warnings [utl::redirectStringEnd]
puts -nonewline $sdc_warnings
source $platform/setRC.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Restrict the resizer's cells
# SLVT stays out of buffering and sizing for slew, and only timing repair may use it.
set_dont_use $place_dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Freeze the return-link stations, placed, sized and buffered by the floorplan
# The flops stay free of dont_touch, so that scan_en and the chains can be buffered up to them. Their placement
# is fixed, so they keep their place.
set frozen 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    if {![is_flop $inst]} {
      set_dont_touch [get_cells [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
    incr frozen
  }
}
puts "place: $frozen station cells and their output nets frozen"

# Place globally
set start [clock seconds]
if {[catch {global_placement -timing_driven -routability_driven -density $place_density} message]} {
  puts "place: timing-driven placement failed ($message), placing without timing"
  global_placement -routability_driven -density $place_density
}
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Stitch the scan chains by location
source [file dirname [info script]]/stitch.tcl

# Buffer ports and fix slew, capacitance and fanout
# Case analysis hides scan_en from port buffering and repair, so it is lifted until the scan enable tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer 0]

repair_tie_fanout -separation 1.0 [join $tie_lo /]
repair_tie_fanout -separation 1.0 [join $tie_hi /]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "place: design repair done after [expr {[clock seconds] - $start}] s"

# Legalize before timing repair
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair setup at the slow corner, SLVT allowed
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -repair_tns 100
puts "place: timing repair done after [expr {[clock seconds] - $start}] s"

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Connect the supply pins of the new buffers and ties
global_connect

write_db $stage_dir/4_place.odb
puts "place: saved $stage_dir/4_place.odb"

# Reports
proc write_report {file command} {
  sta::redirect_file_begin $file
  uplevel 1 $command
  sta::redirect_file_end
}
set file [open $report_dir/place_summary.txt w]
puts $file [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
write_report $report_dir/place_wns.txt {report_worst_slack -max; report_tns}
write_report $report_dir/place_endpoints.txt {report_checks -path_delay max -group_path_count 10 -format end}
write_report $report_dir/place_paths.txt {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded}
write_report $report_dir/place_area.txt {report_design_area}
report_design_area
report_worst_slack -max
report_tns

# Check legality last, so a failure still leaves the database and reports
check_placement -verbose
set failures {}

# Check for unconstrained endpoints in functional mode
# Shift mode is left out, since OpenSTA passes no edge through a clock gate whose SE is held at 1.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [utl::redirectStringEnd]
puts -nonewline $unconstrained_report
# An endpoint that only a set_max_delay bounds, such as a reset synchronizer's first stage, is listed too.
# It is counted as constrained when it has a finite slack.
set unconstrained 0
foreach line [lrange [split $unconstrained_report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] && [get_property [lindex $pins 0] slack_max] < 1e6} continue
  puts "place: unconstrained endpoint $name"
  incr unconstrained
}
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints in functional mode"
}

# Check the macros: fixed, on the grid, inside the core and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "place: [llength $macro_boxes] macros checked"

# Check that the macro signal pins lie on their layer's routing tracks
# The router cannot reach the small fakeram pins off the track grid (DRT-0419, then DRT-0255).
set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$tracks getGridPatternY 0] origin lines step
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      lassign [$tracks getGridPatternX 0] origin lines step
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {($center - $origin) % $step} {
      if {$off_track < 5} {
        puts "place: [$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      }
      incr off_track
    }
  }
}
if {$off_track} {
  lappend failures "$off_track macro pins off their routing tracks"
}

# Check that every supply pin is on a supply net and that both nets reach the grid
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supply < 10} {
        puts "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supply
    }
  }
}
if {$open_supply} {
  lappend failures "$open_supply supply pins off their supply net"
}
# The platform gives M8 and M9 no resistance, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend failures "supply net $net has unconnected shapes or instances"
  }
}

# Check that every functional constraint names something
# The shift constraints are checked in a session of their own, since a second read here, with the timing graph
# built, crashes the timer on the supply ports.
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $sdc_warnings]
if {[llength $unmatched]} {
  puts [join $unmatched "\n"]
  lappend failures "[llength $unmatched] constraint warnings for objects that match nothing"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "place: FAIL, $failure"
  }
  exit 1
}
puts "place: checks passed"
puts "place: done in [expr {[clock seconds] - $start}] s"
