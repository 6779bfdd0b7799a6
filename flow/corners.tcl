# Technology, cells and macros at the slow and fast corners

read_lef $tech_lef
foreach tag [dict keys $vt_flavours] {
  read_lef [cell_lef $tag]
}
foreach file $macro_lefs {
  read_lef $file
}

# Read both corners, the macros' typical view in each
# The platform ships the FF SIMPLE library twice under one library name, so the copy dated 250407 is left out.
define_corners slow fast
foreach tag [dict keys $vt_flavours] {
  foreach corner {slow fast} process {SS FF} {
    foreach file [cell_libs $tag $process] {
      if {[string match *_250407.lib* $file]} continue
      read_liberty -corner $corner $file
    }
  }
}
foreach file $macro_libs {
  read_liberty -corner slow $file
  read_liberty -corner fast $file
}

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
  return [list $worst $total]
}

# Print and file setup and hold at both corners
proc report_corners {stage file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach check {setup hold} min_max {max min} {
      lassign [corner_slack $corner $min_max] worst total
      set line [format "%s: %-4s %-5s wns %8.1f ps  tns %10.1f ps" $stage $corner $check $worst $total]
      puts $line
      puts $out [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $corner $check $worst $corner $check $total]
    }
  }
  close $out
}

# Leave the supply ports out of get_ports
# The timer crashes on set_load to a supply port once its graph exists, which a second read of the constraints meets.
rename ::get_ports ::get_ports_with_supply
proc ::get_ports {args} {
  return [lmap port [get_ports_with_supply {*}$args] {
    expr {[get_full_name $port] in {VDD VSS} ? [continue] : $port}
  }]
}
