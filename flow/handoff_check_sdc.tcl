# Constraint read-back in a fresh timer

source [file dirname [info script]]/settings.tcl

set sdc $::env(HANDOFF_SDC)
set handoff_corner $::env(HANDOFF_CORNER)

# Check that the file sources nothing and names no file or reference pin of this machine
set file [open $sdc]
set text [read $file]
close $file
set found [regexp -all -line -inline {^(?:\s*source\s|.*\[\s*source\s|.*/opt/|.*reference_pin).*$} $text]
if {[llength $found]} {
  puts "handoff_check_sdc: FAIL, [llength $found] lines in $sdc source a file or name a reference pin: [lindex $found 0]"
  exit 1
}

# Read the netlist with its parasitics
source [file dirname [info script]]/handoff_libs.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design prec_slice
read_spef $::env(HANDOFF_SPEF)

# Read the constraints, keeping every message
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  puts "handoff_check_sdc: FAIL, $sdc stops with: $error"
  exit 1
}
set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
if {[llength $warnings]} {
  puts "handoff_check_sdc: FAIL, [llength $warnings] messages while reading $sdc"
  exit 1
}
puts "handoff_check_sdc: $sdc read without a message"

# Compare the slack at every port with the session that wrote the file
set file [open $sdc.slack]
set recorded [split [string trim [read $file]] \n]
close $file
set differ {}
set worst 0.0
foreach line $recorded {
  lassign $line name setup hold
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    lappend differ "$name missing"
    continue
  }
  foreach expected [list $setup $hold] side {max min} {
    set found [get_property $port slack_$side]
    if {$found eq $expected} continue
    if {[catch {expr {abs($found - $expected)}} delta] || $delta > 0.1} {
      lappend differ "$name $side $found against $expected"
    } else {
      set worst [expr {max($worst, $delta)}]
    }
  }
}
puts [format "handoff_check_sdc: %d ports, largest slack difference %.3f ps" [llength $recorded] $worst]
if {[llength $differ]} {
  puts "handoff_check_sdc: FAIL, [llength $differ] port slacks differ from the writing session: [lrange $differ 0 2]"
  exit 1
}
