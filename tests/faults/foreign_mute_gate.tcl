# Mute gate fed from outside the output register

# Rewire the mute gate on prec_out_data[0] to take the BEAM_MUTE register bit straight from the register block,
# in place of muted_q of the output register. The gate then has an input from outside u_out, which the bus plan
# does not allow after the output register. With FAULT_SOURCE (a glob of a flop's name) the input moves to that
# flop instead, such as u_out.mute_core_q[0], a register of the unit that the bus plan does not allow there either.
source [file join [file dirname [info script]] .. .. flow netlist.tcl]
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Find the gate behind the port's output buffers
set net [[$block findBTerm "prec_out_data\[0\]"] getNet]
while {1} {
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    error "foreign_mute_gate: prec_out_data\[0\] has no driving cell"
  }
  set gate [$source getInst]
  if {![regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]]} break
  set net [[$gate findITerm A] getNet]
}
puts "foreign_mute_gate: prec_out_data\[0\] is driven by [$gate getName] ([[$gate getMaster] getName])"

# Take the gate input that does not come from the data flop
set victim ""
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set trace [[$iterm getNet] getFirstOutput]
  while {$trace ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$trace getInst] getMaster] getName]]} {
    set trace [[[[$trace getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$trace ne "NULL" && ![string match {prec_out_data*} [[$trace getInst] getName]]} {
    set victim $iterm
    set old_source [$trace getInst]
  }
}
if {$victim eq ""} {
  error "foreign_mute_gate: [$gate getName] has no input apart from the data flop"
}

# Reconnect it to the register block's mute bit of beam 0, or to the flop that FAULT_SOURCE names (a glob)
set source_glob [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : {beam_mute\[0\]$*}}]
set flop ""
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [string match $source_glob [string map {\\ ""} [$inst getName]]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "foreign_mute_gate: no register matching $source_glob in the database"
}
set output [expr {[$flop findITerm QN] ne "NULL" ? "QN" : "Q"}]
set foreign [[$flop findITerm $output] getNet]
$victim disconnect
$victim connect $foreign
puts "foreign_mute_gate: [$gate getName]/[[$victim getMTerm] getName] moved from [$old_source getName] to [$flop getName]/$output"
write_db $::env(FAULT_OUT)
