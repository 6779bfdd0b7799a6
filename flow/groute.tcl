# prec_slice global route

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/5_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set_dont_use $place_dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set start [clock seconds]

# Hold the return link to M5 and M7 in the corridor
# Left free, the router takes M3, the lowest vertical layer, for most of the bus. M3 is blocked over the corridor
# outside the station rows, which stay open for pin access, and the blockage is kept through detailed route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($corridor_block_margin * $dbu)}]
set corridor_x1 [expr {round([lindex $corridor 0] * $dbu) + $margin}]
set corridor_x2 [expr {round([lindex $corridor 1] * $dbu) - $margin}]
set bands {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $corridor_x1 && [$box xMin] < $corridor_x2} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set spans {}
set low [[$block getDieArea] yMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band y1 y2
  if {$y1 - $margin > $low} {
    lappend spans [list $low [expr {$y1 - $margin}]]
  }
  set low [expr {max($low, $y2 + $margin)}]
}
lappend spans [list $low [[$block getDieArea] yMax]]
foreach layer_name $corridor_blocked_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach span $spans {
    odb::dbObstruction_create $block $layer $corridor_x1 [lindex $span 0] $corridor_x2 [lindex $span 1]
  }
}
puts [format "groute: %s blocked at x %.2f to %.2f um, y %s" [join $corridor_blocked_layers /] \
  [expr {$corridor_x1 / double($dbu)}] [expr {$corridor_x2 / double($dbu)}] \
  [join [lmap span $spans {format "%.2f to %.2f" [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]}] ", "]]

# Route signals on M2 to M7, leaving M8 and M9 to the supply mesh
# M2 and M3 carry the pin access and the rails' vias, so they get more of their tracks held back.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.2 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/groute_congestion.rpt -verbose
puts "groute: routed after [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing

# Repair antennas
# The ASAP7 technology LEF has no antenna rules and the platform no diode, so repair must find nothing to do.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $report_dir/groute_antennas.rpt

# Repair slew and timing on routed wires, setup at the slow corner and hold at both
report_corners groute_before_repair $report_dir/groute_before_repair_slack.txt
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 10
detailed_placement

# Route every net again
# The incremental reroute stops on this tree with an edge usage below zero (GRT-0229), and a full global
# route takes under a minute here.
global_route -congestion_iterations 50 -congestion_report_file $report_dir/groute_incremental_congestion.rpt
puts "groute: repaired after [expr {[clock seconds] - $start}] s"

# Repair once more on the new route
# The route after legalization is not the one that the first repair saw, and it can send nets that cross the
# bank columns on M6 round the macros.
estimate_parasitics -global_routing
report_corners groute_first_pass $report_dir/groute_first_pass_slack.txt
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 10
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $report_dir/groute_incremental_congestion.rpt
puts "groute: repaired again after [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
global_connect
write_db $stage_dir/5_groute.odb
puts "groute: saved $stage_dir/5_groute.odb"

# Reports
report_corners groute $report_dir/groute_slack.txt
report_design_area
sta::redirect_file_begin $report_dir/groute_paths.txt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded
sta::redirect_file_end

# Check legality last, so a failure still leaves the database and reports
check_placement -verbose
puts "groute: done in [expr {[clock seconds] - $start}] s"
