# prec_slice timing ECO on the routed database

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
set eco $::env(ECO_NAME)
file mkdir $report_dir
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set start [clock seconds]

# Annotate both corners from the extraction of the routed wires
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
puts "$eco: constraints $::env(ECO_SDC)"

# Count slew and capacitance violations
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

report_corners ${eco}_before $report_dir/${eco}_before_slack.txt
set hold_before [expr {min([lindex [corner_slack slow min] 0], [lindex [corner_slack fast min] 0])}]
set setup_before [lindex [corner_slack slow max] 0]
set electrical_before [electrical_violations]
puts [format "%s: before, worst hold %.1f ps, worst setup %.1f ps, %d slew or capacitance violations" \
  $eco $hold_before $setup_before $electrical_before]

# Save the database with its DEF and netlist, fill and taps left out of the netlist
proc save_views {path} {
  set physical {TAPCELL_ASAP7_75t_R}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match FILLER* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  set base [file rootname $path]
  write_db $path
  write_def $base.def
  write_verilog -remove_cells $physical $base.v
  puts "eco: saved $path, $base.def and $base.v"
}

# List what still violates: setup and hold endpoints, then slew and capacitance pins
proc violations {} {
  set found {}
  foreach min_max {max min} check {setup hold} {
    foreach path [find_timing_paths -path_delay $min_max -slack_max -0.001 -group_path_count 10 -endpoint_path_count 1] {
      lappend found [format "%s %s %.1f ps" $check [get_full_name [$path pin]] [$path slack]]
    }
  }
  if {[electrical_violations]} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    foreach line [split [utl::redirectStringEnd] "\n"] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
        lappend found "electrical $pin $slack"
      }
    }
    if {![llength [lsearch -all -glob $found electrical*]]} {
      lappend found "electrical: [electrical_violations] violations, none named in the report"
    }
  }
  return $found
}

# Judge the saved database and end the session
# The shift pass ends the stage, so it judges the functional constraints too, since its delay cells can take
# setup slack that only they can see.
proc finish {} {
  global eco
  set left [lmap item [violations] {list $::env(ECO_SDC) $item}]
  if {$::env(ECO_SDC) ne $::env(FUNC_SDC)} {
    read_sdc $::env(FUNC_SDC)
    read_spef -corner slow $::env(ECO_JUDGE_SPEF)
    read_spef -corner fast $::env(ECO_JUDGE_SPEF)
    lappend left {*}[lmap item [violations] {list $::env(FUNC_SDC) $item}]
  }
  foreach item $left {
    lassign $item sdc violation
    puts "$eco: left in [file rootname [file tail $sdc]]: $violation"
  }
  if {[llength $left]} {
    puts "$eco: FAIL, [llength $left] violations named above remain"
    exit 1
  }
  puts "$eco: no setup, hold, slew or capacitance violation left"
  exit 0
}

# Leave the database as it is when nothing is violated
if {$hold_before >= 0.0 && $setup_before >= 0.0 && $electrical_before == 0} {
  save_views $::env(ECO_OUT)
  file copy -force $::env(ECO_SPEF) $stage_dir/$eco.spef
  set ::env(ECO_JUDGE_SPEF) $::env(ECO_SPEF)
  puts "$eco: nothing to repair"
  finish
}

# Note every placed cell and its master, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Keep the frozen port nets of the return-link stations
freeze_station_port_nets $block

# Delay each endpoint that misses hold on its own pin
# A session holds one mode, so a shift-mode hold buffer that repair_timing puts on a shared input would take setup
# slack that only the functional constraints can see. A delay cell at the endpoint's own pin delays nothing else.
proc delay_hold_endpoints {margin_ps cell} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 0} {$round < 4} {incr round} {
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 500 -endpoint_path_count 1] {
      dict set pins [get_full_name [$path pin]] 1
    }
    if {[dict size $pins] == 0} break
    foreach name [dict keys $pins] {
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
      incr inserted
    }
  }
  return $inserted
}

# Repair on the routed parasitics
remove_fillers
global_route -start_incremental
set_dont_use $place_dont_use
if {$::env(ECO_HOLD) eq "endpoint"} {
  puts "$eco: [delay_hold_endpoints 4 HB1xp67_ASAP7_75t_R] delay cells at hold endpoints"
} else {
  repair_design
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_buffer_percent 1
  repair_timing -hold -hold_margin 4 -setup_margin 0 -max_buffer_percent 2
}

# Legalize the new and resized cells only
# Every unchanged cell is locked, so the routed wires around it stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ni {PLACED}} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net on a cell that is new, resized or moved
set touched [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} continue
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$eco: $added cells added, $resized resized or moved, [dict size $touched] nets to route again"
if {[dict size $touched] == 0} {
  filler_placement [filler_masters]
  global_connect
  save_views $::env(ECO_OUT)
  file copy -force $::env(ECO_SPEF) $stage_dir/$eco.spef
  set ::env(ECO_JUDGE_SPEF) $::env(ECO_SPEF)
  puts "$eco: nothing changed"
  finish
}
global_route -end_incremental -congestion_report_file $report_dir/${eco}_congestion.rpt

# Route the changed nets with up to 8 threads, pinned as in the main route
set_thread_count 8
detailed_route -output_drc $report_dir/${eco}_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $report_dir/${eco}_drc.rpt]} {
  set file [open $report_dir/${eco}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "$eco: routed after [expr {[clock seconds] - $start}] s, $markers DRC markers"

# Fill again
set fillers [filler_masters]
filler_placement $fillers
global_connect
check_placement -verbose
save_views $::env(ECO_OUT)

# Judge the result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$eco.spef
read_spef -corner slow $stage_dir/$eco.spef
read_spef -corner fast $stage_dir/$eco.spef
report_corners $eco $report_dir/${eco}_slack.txt
set hold_after [expr {min([lindex [corner_slack slow min] 0], [lindex [corner_slack fast min] 0])}]
set setup_after [lindex [corner_slack slow max] 0]
puts [format "%s: after, worst hold %.1f ps, worst setup %.1f ps, %d slew or capacitance violations" \
  $eco $hold_after $setup_after [electrical_violations]]
sta::redirect_file_begin $report_dir/${eco}_paths.txt
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
puts "$eco: done in [expr {[clock seconds] - $start}] s"

if {$markers} {
  puts "$eco: FAIL, $markers DRC markers remain"
  exit 1
}
set ::env(ECO_JUDGE_SPEF) $stage_dir/$eco.spef
finish
