# One-corner timing session

# Sourced with library_corner set
source [file dirname [info script]]/libraries.tcl
set_thread_count $thread_count

# Leave the supply ports out of get_ports
# The timer crashes on set_load to a supply port once its graph exists.
rename ::get_ports ::get_ports_with_supply
proc ::get_ports {args} {
  return [lmap port [get_ports_with_supply {*}$args] {
    expr {[get_full_name $port] in {VDD VSS} ? [continue] : $port}
  }]
}
