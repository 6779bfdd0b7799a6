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
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_incremental_congestion.rpt
puts "groute: repaired after [expr {[clock seconds] - $start}] s"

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
