# prec_slice final reports

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/7_eco.odb
source $platform/setRC.tcl

# Extract the routed wires and annotate both corners
# ASAP7 has one set of extraction rules, so one SPEF serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef -corner slow $stage_dir/final.spef
read_spef -corner fast $stage_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

report_corners final $report_dir/final_slack.txt

# Utilization over the core, fill and taps left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Router markers and global-route overflow from the stage logs
set markers 0
if {[file exists $report_dir/droute_drc.rpt]} {
  set file [open $report_dir/droute_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set overflow "unknown"
if {[file exists $stage_dir/groute.log]} {
  set file [open $stage_dir/groute.log]
  set text [read $file]
  close $file
  set totals [regexp -all -inline -line {^Total\s.*$} $text]
  if {[llength $totals]} {
    set overflow [lindex [lindex $totals end] end]
  }
}

set file [open $report_dir/final_summary.txt w]
puts $file "cells $cells"
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $file "groute_overflow $overflow"
puts $file "droute_markers $markers"
close $file
puts [format "final: %d cells, utilization %.1f%%, global-route overflow %s, %d DRC markers" \
  $cells [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $overflow $markers]

# Clock skew and insertion
sta::redirect_file_begin $report_dir/final_clocks.txt
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end

# Paths
sta::redirect_file_begin $report_dir/final_paths.txt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
puts "final: reports in $report_dir"
