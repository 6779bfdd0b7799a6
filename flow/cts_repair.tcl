# prec_slice timing repair on the clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/5_1_cts.odb
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set_dont_use $place_dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set start [clock seconds]

# Read the constraints again on the built tree, so the port budgets count from its arrivals
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_corners cts_tree $report_dir/cts_tree_slack.txt

# Freeze the port nets into the return-link stations as well
# Hold repair would buffer a port net ahead of its frozen port buffer, and the resizer stops on that.
set block [ord::get_db_block]
freeze_station_port_nets $block

# Repair setup at the slow corner and hold at both, SLVT allowed
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 10 -repair_tns 100
puts "cts_repair: setup repair done after [expr {[clock seconds] - $start}] s"
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
puts "cts_repair: hold repair done after [expr {[clock seconds] - $start}] s"

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
write_db $stage_dir/5_cts.odb
puts "cts_repair: saved $stage_dir/5_cts.odb"

# Reports
report_corners cts $report_dir/cts_slack.txt
report_clock_skew -setup
report_clock_skew -hold
report_design_area
sta::redirect_file_begin $report_dir/cts_paths.txt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded
sta::redirect_file_end

# Check legality last, so a failure still leaves the database and reports
check_placement -verbose
puts "cts_repair: done in [expr {[clock seconds] - $start}] s"
