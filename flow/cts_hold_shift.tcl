# prec_slice hold repair in shift mode

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/5_cts.odb
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set start [clock seconds]

# Read the shift constraints on the built tree
# The timer holds one mode a session, so shift gets a session of its own after the functional repair.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
report_corners cts_shift_before $report_dir/cts_shift_before_slack.txt

# Keep the frozen port nets of the return-link stations
set block [ord::get_db_block]
freeze_station_port_nets $block

# Repair hold at both corners, with the shift clock's setup kept
set_dont_use $place_dont_use
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_corners cts_shift $report_dir/cts_shift_slack.txt
puts "cts_shift: hold repair done after [expr {[clock seconds] - $start}] s"

sta::redirect_file_begin $report_dir/cts_shift_paths.txt
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded
sta::redirect_file_end

global_connect
write_db $stage_dir/5_cts.odb
puts "cts_shift: saved $stage_dir/5_cts.odb"
check_placement -verbose
