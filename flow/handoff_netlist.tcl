# prec_slice netlist

source [file dirname [info script]]/settings.tcl

set database $::env(HANDOFF_DB)
set netlist $::env(HANDOFF_NETLIST)
read_db $database
set block [ord::get_db_block]
set failures 0

# Collect the physical-only masters: fill, taps, end caps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
set kept 0
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left
  } else {
    incr kept
  }
}

# Write the netlist without them
write_verilog -remove_cells $physical $netlist
set file [open $netlist]
set text [read $file]
close $file
puts "handoff_netlist: $kept cells written, $left fill and tap cells left out, in $netlist"
foreach name $physical {
  if {[string first $name $text] >= 0} {
    puts "handoff_netlist: FAIL, $name is still in the netlist"
    incr failures
  }
}

# Check that every scan flop is on a chain
set flops 0
set open {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {![string match SDF* [[$inst getMaster] getName]] || $iterm eq "NULL"} continue
  incr flops
  set net [$iterm getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver eq "" && [llength [$net getBTerms]]} {
      set driver port
    }
  }
  if {$driver eq "" || ($driver ne "port" && [$driver getType] in {CORE_TIEHIGH CORE_TIELOW})} {
    lappend open [$inst getName]
  }
}
puts "handoff_netlist: $flops scan flops, [llength $open] with SI tied or open"
if {$flops == 0 || [llength $open]} {
  puts "handoff_netlist: FAIL, scan is not stitched: [lrange $open 0 3]"
  incr failures
}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    puts "handoff_netlist: FAIL, [$bterm getName] is not connected"
    incr failures
  }
}

if {$failures} {
  exit 1
}
