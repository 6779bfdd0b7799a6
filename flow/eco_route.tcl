# ECO routing and judgement, shared by the ECO route scripts

# Sourced with eco_name (the report prefix) and report_dir set, and the database read.

# Route with up to 8 threads, pinned as in the main route
# A start pin next to a changed cell can lose its access point, which stops the router (DRT-1231). Its net is then
# unrouted too and the router starts again.
proc route {} {
  set drc $::report_dir/$::eco_name\_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $drc
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} break
    if {$attempt >= 8 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "$::eco_name\_route: detailed routing stopped: $message"
    }
    set inst [$::block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      error "$::eco_name\_route: detailed routing stopped on $pin_name, which is not in the database"
    }
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    puts "$::eco_name\_route: $pin_name has no access point, net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets named by the router's markers
proc marked_nets {} {
  set names {}
  set drc $::report_dir/$::eco_name\_drc.rpt
  if {[file exists $drc]} {
    set file [open $drc]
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
proc route_clean {} {
  set_thread_count 8
  route
  for {set round 1} {$round <= 3} {incr round} {
    set names [marked_nets]
    if {![llength $names]} break
    foreach name $names {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "$::eco_name\_route: round $round, [llength $names] nets named by markers routed again"
    route
  }
  set_thread_count $::thread_count
  set markers 0
  set drc $::report_dir/$::eco_name\_drc.rpt
  if {[file exists $drc]} {
    set file [open $drc]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  return $markers
}

# Swap the gates of near-critical func setup paths to SLVT in place
# Another session extracts the saved database and lists the gates, since extraction here would reorder the wires
# and every net would then read as routed again. Each flavour of a gate has the same footprint and pins, so the
# routing stays as it is. Returns the gates swapped.
proc speed_up {out} {
  global eco_route_dir thread_count
  set output [exec env SPEED_DB=$out SPEED_SPEF=[file rootname $out]_speed.spef openroad -exit -no_init \
    -threads $thread_count $eco_route_dir/eco_speed.tcl 2>@1]
  if {![regexp -line {^eco_speed: (\d+) gates listed$} $output -> count]} {
    error "$::eco_name\_route: the speed-up session stopped"
  }
  set db [ord::get_db]
  foreach {-> name master} [regexp -all -inline -line {^eco_speed: (\S+) (\S+_ASAP7_75t_SL)$} $output] {
    [$::block findInst $name] swapMaster [$db findMaster $master]
  }
  return $count
}

# Judge both modes on the extraction of the new wires
# Returns the setup, hold, slew and capacitance violations left.
proc judge {base} {
  global platform report_dir eco_name
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $base.spef
  read_spef -corner slow $base.spef
  read_spef -corner fast $base.spef
  set left {}
  set ::clock_tree_built 1
  foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    read_sdc $sdc
    report_corners ${eco_name}_$mode $report_dir/${eco_name}_${mode}_slack.txt
    foreach min_max {max min} check {setup hold} {
      foreach path [find_timing_paths -path_delay $min_max -slack_max -0.001 -group_path_count 20 -endpoint_path_count 1] {
        lappend left [format "%s %s %s %.1f ps" $mode $check [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
      }
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$electrical} {
      lappend left "$mode: $electrical slew or capacitance violations"
    }
    sta::redirect_file_begin $report_dir/${eco_name}_${mode}_paths.txt
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
  }
  return $left
}

# Judge each mode and corner in a session of its own
# With both corners in one session the fast corner took slow clock latency, which hid a 9 ps hold miss from core_clk
# into axi_clk on the metal-only level that sign-off, one corner at a time, reports. Returns what is left.
set eco_route_dir [file dirname [info script]]
proc judge_each_corner {out base} {
  global report_dir eco_name thread_count eco_route_dir
  set left {}
  foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    foreach corner {SS TT FF} {
      set failed [catch {exec env JUDGE_CORNER=$corner JUDGE_MODE=$mode JUDGE_DB=$out JUDGE_SPEF=$base.spef JUDGE_SDC=$sdc \
        JUDGE_REPORT=$report_dir/${eco_name}_${mode}_$corner.txt openroad -exit -no_init -threads $thread_count \
        $eco_route_dir/eco_judge.tcl 2>@1} output]
      set found 0
      foreach line [regexp -all -inline -line {^eco_judge: .*$} $output] {
        puts $line
        if {[regexp {^eco_judge: left: (.*)$} $line -> item]} {
          lappend left $item
          incr found
        }
      }
      set judged [regexp -all -line {^eco_judge: .* worst (setup|hold) } $output]
      if {($failed && !$found) || $judged != 2} {
        lappend left "$mode $corner: the judgement session stopped"
      }
    }
  }
  return $left
}
