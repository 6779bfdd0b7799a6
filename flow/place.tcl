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
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Restrict the resizer's cells
# SLVT stays out of buffering and sizing for slew, and only timing repair may use it.
set_dont_use $place_dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Freeze the return-link stations, placed, sized and buffered by the floorplan
set frozen 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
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

# Buffer ports and fix slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer 0]

repair_tie_fanout -separation 1.0 [join $tie_lo /]
repair_tie_fanout -separation 1.0 [join $tie_hi /]
repair_design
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
puts "place: done in [expr {[clock seconds] - $start}] s"
