# prec_slice_mute routing, fill and judgement of the ECO

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set out $::env(MUTE_OUT)
set report_dir [file dirname $out]/reports
set eco_name mute
set start [clock seconds]
read_db $::env(MUTE_PLACED)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
source [file dirname [info script]]/eco_route.tcl

# Route the touched nets
set markers [route_clean]
puts "eco_mute_route: routed after [expr {[clock seconds] - $start}] s, $markers DRC markers"

# Fill and save
filler_placement [filler_masters]
global_connect
check_placement -verbose
set physical {TAPCELL_ASAP7_75t_R}
lappend physical {*}[filler_masters]
set base [file rootname $out]
write_db $out

# Speed up the paths that the new loads slowed
# The new loads on the output FIFO's pop and read-pointer nets took prec_out_ready to prec_out_data 10 ps slower than
# on the start layout, 2.6 ps short at SS.
set swapped [speed_up $out]
puts "eco_mute_route: $swapped gates on func setup paths within 10 ps swapped to SLVT in place"
write_db $out
write_def $base.def
write_verilog -remove_cells $physical $base.v
puts "eco_mute_route: saved $out, $base.def and $base.v"

# Judge both modes, then each mode and corner in a session of its own
set left [concat [judge $base] [judge_each_corner $out $base]]
foreach item $left {
  puts "eco_mute_route: left: $item"
}
puts "eco_mute_route: done in [expr {[clock seconds] - $start}] s"
if {$markers || [llength $left]} {
  puts "eco_mute_route: FAIL, $markers DRC markers and [llength $left] timing or electrical violations"
  exit 1
}
puts "eco_mute_route: no DRC marker, setup, hold, slew or capacitance violation left"
