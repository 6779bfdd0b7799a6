# prec_slice_mute routing, fill and judgement of the ECO

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set out $::env(MUTE_OUT)
set report_dir [file dirname $out]/reports
set start [clock seconds]
read_db $::env(MUTE_PLACED)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Route with up to 8 threads, pinned as in the main route
# A start pin next to a new cell can lose its access point, which stops the router (DRT-1231). Its net is then
# unrouted too and the router starts again.
proc route {} {
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $::report_dir/mute_drc.rpt
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $::report_dir/mute_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} break
    if {$attempt >= 8 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "eco_mute_route: detailed routing stopped: $message"
    }
    set inst [$::block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      error "eco_mute_route: detailed routing stopped on $pin_name, which is not in the database"
    }
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    puts "eco_mute_route: $pin_name has no access point, net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets named by the router's markers
proc marked_nets {} {
  set names {}
  if {[file exists $::report_dir/mute_drc.rpt]} {
    set file [open $::report_dir/mute_drc.rpt]
    foreach line [split [read $file] "\n"] {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
          lappend names $name
        }
      }
    }
    close $file
  }
  return [lsort -unique $names]
}

# Route again the nets of any markers left, up to three times
# The incremental router keeps the wires around a marker, and in the output FIFO's rows it left shorts that it
# could not clear. Unrouting every net that a marker names gives it room.
set_thread_count 8
route
for {set round 1} {$round <= 3} {incr round} {
  set names [marked_nets]
  if {![llength $names]} break
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_mute_route: round $round, [llength $names] nets named by markers routed again"
  route
}
set_thread_count $thread_count
set markers 0
if {[file exists $report_dir/mute_drc.rpt]} {
  set file [open $report_dir/mute_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco_mute_route: routed after [expr {[clock seconds] - $start}] s, $markers DRC markers"

# Fill and save
filler_placement [filler_masters]
global_connect
check_placement -verbose
set physical {TAPCELL_ASAP7_75t_R}
lappend physical {*}[filler_masters]
set base [file rootname $out]
write_db $out
write_def $base.def
write_verilog -remove_cells $physical $base.v
puts "eco_mute_route: saved $out, $base.def and $base.v"

# Judge both modes on the extraction of the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef
set left {}
foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  read_sdc $sdc
  report_corners mute_$mode $report_dir/mute_${mode}_slack.txt
  foreach min_max {max min} check {setup hold} {
    foreach path [find_timing_paths -path_delay $min_max -slack_max -0.001 -group_path_count 20 -endpoint_path_count 1] {
      lappend left [format "%s %s %s %.1f ps" $mode $check [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$electrical} {
    lappend left "$mode: $electrical slew or capacitance violations"
  }
  sta::redirect_file_begin $report_dir/mute_${mode}_paths.txt
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
}
foreach item $left {
  puts "eco_mute_route: left: $item"
}
puts "eco_mute_route: done in [expr {[clock seconds] - $start}] s"
if {$markers || [llength $left]} {
  puts "eco_mute_route: FAIL, $markers DRC markers and [llength $left] timing or electrical violations"
  exit 1
}
puts "eco_mute_route: no DRC marker, setup, hold, slew or capacitance violation left"
