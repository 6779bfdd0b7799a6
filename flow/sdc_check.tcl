# Constraint check of one mode

source [file dirname [info script]]/settings.tcl
set library_corner $slow_corner
source [file dirname [info script]]/libraries.tcl

# Read the placed database and the constraints of MODE_SDC, as sign-off reads them on the built tree
set stage_dir $::env(STAGE_DIR)
set sdc $::env(MODE_SDC)
read_db $stage_dir/4_place.odb
set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $sdc
set warnings [utl::redirectStringEnd]
puts -nonewline $warnings

# Fail on any object that the constraints name and the netlist lacks
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $warnings]
if {[llength $unmatched]} {
  puts "sdc_check: FAIL, [llength $unmatched] constraints in $sdc match nothing"
  exit 1
}
puts "sdc_check: $sdc matches the netlist"
