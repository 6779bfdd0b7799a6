# One-corner timing judgement of an ECO database

source [file dirname [info script]]/settings.tcl
set library_corner $::env(JUDGE_CORNER)
source [file dirname [info script]]/one_corner.tcl

read_db $::env(JUDGE_DB)
read_spef $::env(JUDGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(JUDGE_SDC)
set name "$::env(JUDGE_MODE) $library_corner"

# List every endpoint that misses setup or hold, and the electrical violations
set left 0
foreach min_max {max min} check {setup hold} {
  foreach path [find_timing_paths -path_delay $min_max -slack_max -0.001 -group_path_count 20 -endpoint_path_count 1] {
    puts [format "eco_judge: left: %s %s %s %.1f ps" $name $check [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    incr left
  }
  puts [format "eco_judge: %s worst %s %.1f ps" $name $check [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical} {
  puts "eco_judge: left: $name $electrical slew or capacitance violations"
  incr left
}
sta::redirect_file_begin $::env(JUDGE_REPORT)
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout}
sta::redirect_file_end
exit [expr {$left > 0}]
