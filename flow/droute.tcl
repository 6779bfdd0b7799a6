# prec_slice detailed route and fill

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl

# Route with up to 8 threads, pinned so runs repeat
set_thread_count 8

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/5_groute.odb
set start [clock seconds]

# Route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc $report_dir/droute_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
puts "droute: routed after [expr {[clock seconds] - $start}] s"

# Count the markers left by the router
set markers 0
if {[file exists $report_dir/droute_drc.rpt]} {
  set file [open $report_dir/droute_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "droute: $markers DRC markers"
write_db $stage_dir/5_route.odb
puts "droute: saved $stage_dir/5_route.odb"

# Fill the empty sites, with fillers of every threshold voltage for the implant rows
set fillers [filler_masters]
filler_placement $fillers
global_connect
check_placement -verbose

# Save the database, the DEF and the netlist
# They are written before any extraction, which drops the router's patches.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $stage_dir/6_final.v
puts "droute: saved $stage_dir/6_final.odb, 6_final.def and 6_final.v"
puts "droute: done in [expr {[clock seconds] - $start}] s"

if {$markers} {
  puts "droute: FAIL, $markers DRC markers remain"
  exit 1
}
