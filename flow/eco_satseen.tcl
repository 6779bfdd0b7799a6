# prec_slice_satseen metal-only ECO on spare cells

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set out $::env(SATSEEN_PLACED)
set report_dir [file dirname $out]/reports
file mkdir $report_dir
set start [clock seconds]

read_db $::env(SATSEEN_START)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental

# Note every start cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Index cells and nets by their names as the netlists write them
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [string map {\\ ""} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}

# Find the clock port behind a clock pin, through the tree's buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# List the free spares
# A spare gate is free while its output is open, and a spare flop while its D is on its island's tie net.
set free_gates [dict create]
set free_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_} $name -> island]} continue
  set master [[$inst getMaster] getName]
  if {[is_flop $inst]} {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL" && [$d_net getName] eq "${island}_low"} {
      dict lappend free_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
  } elseif {![string match TIE* $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
    dict lappend free_gates $master $inst
  }
}
puts "eco_satseen: [dict size $free_gates] spare gate types and [llength [concat {*}[dict values $free_flops]]] spare flops free"

# Read the patch
set gates [dict create]
set flops [dict create]
set rewires {}
proc spare_gate {name master} {
  dict set ::gates $name [list $master {}]
}
proc spare_flop {name clock} {
  dict set ::flops $name [list $clock {}]
}
proc spare_pin {name pin kind net} {
  upvar #0 [expr {[dict exists $::gates $name] ? "::gates" : "::flops"}] table
  lassign [dict get $table $name] head pins
  dict set table $name [list $head [concat $pins [list $pin $kind $net]]]
}
proc spare_rewire {name pin kind net} {
  lappend ::rewires [list $name $pin $kind $net]
}
source $::env(SATSEEN_EDITS)

# Place the patch by the cells it reads and feeds
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points {}
foreach item $rewires {
  lappend points [location [dict get $cells [lindex $item 0]]]
}
foreach entry [concat [dict values $gates] [dict values $flops]] {
  foreach {pin kind net} [lindex $entry 1] {
    if {$kind ne "old"} continue
    set driver [[dict get $nets $net] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend points [location [$driver getInst]]
    }
  }
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
puts [format "eco_satseen: patch centred at %.1f %.1f um over %d pins" [expr {$anchor_x / double($dbu)}] \
  [expr {$anchor_y / double($dbu)}] [llength $points]]

proc nearest {candidates {at ""}} {
  lassign [expr {$at eq "" ? [list $::anchor_x $::anchor_y] : $at}] anchor_x anchor_y
  set best {}
  foreach inst $candidates {
    lassign [location $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

# Centre of the start cells and spare flops that a gate connects to
proc gate_anchor {entry} {
  set points {}
  foreach {pin kind net} [lindex $entry 1] {
    if {$kind eq "old"} {
      set driver [[dict get $::nets $net] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [location [$driver getInst]]
      }
    } elseif {$kind eq "flop"} {
      lappend points [location [dict get $::chosen $net]]
    } elseif {$pin eq "Y"} {
      foreach item $::rewires {
        if {[lindex $item 3] eq $net} {
          lappend points [location [dict get $::cells [lindex $item 0]]]
        }
      }
    }
  }
  if {![llength $points]} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# Take the spares, flops first, each gate nearest to the cells it connects to
set chosen [dict create]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
dict for {name entry} $flops {
  set clock [lindex $entry 0]
  if {![dict exists $free_flops $clock]} {
    error "eco_satseen: no free spare flop on $clock"
  }
  set inst [nearest [dict get $free_flops $clock]]
  dict set free_flops $clock [lsearch -all -inline -not -exact [dict get $free_flops $clock] $inst]
  dict set chosen $name $inst
}
dict for {name entry} $gates {
  set master [lindex $entry 0]
  if {![dict exists $free_gates $master] || ![llength [dict get $free_gates $master]]} {
    error "eco_satseen: no free spare $master"
  }
  set inst [nearest [dict get $free_gates $master] [gate_anchor $entry]]
  dict set free_gates $master [lsearch -all -inline -not -exact [dict get $free_gates $master] $inst]
  dict set chosen $name $inst
}

# Resolve a net of the patch in the database
proc target_net {owner kind net} {
  switch $kind {
    old {
      return [dict get $::nets $net]
    }
    flop {
      return [[[dict get $::chosen $net] findITerm QN] getNet]
    }
    tie {
      regexp {^(spare_\d+)_} [[dict get $::chosen $owner] getName] -> island
      return [$::block findNet ${island}_$net]
    }
    new {
      if {![dict exists $::nets $net]} {
        dict set ::nets $net [odb::dbNet_create $::block $net]
      }
      return [dict get $::nets $net]
    }
  }
  error "eco_satseen: unknown net kind $kind"
}

# Move a pin to a net, past the freeze on spare cells and tie nets
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set frozen [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    $old setDoNotTouch [lindex $frozen 1]
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch [lindex $frozen 0]
  $net setDoNotTouch [lindex $frozen 2]
}

# Connect the gates, the flops and the rewired pins
dict for {name entry} [dict merge $gates $flops] {
  set inst [dict get $chosen $name]
  foreach {pin kind net} [lindex $entry 1] {
    move_pin [$inst findITerm $pin] [target_net $name $kind $net]
  }
}
foreach item $rewires {
  lassign $item name pin kind net
  move_pin [[dict get $cells $name] findITerm $pin] [target_net $name $kind $net]
}

# Pad the rewired inputs of axi_clk registers with spare buffers
# The read data register takes core_clk data with 58 ps of inter-clock hold uncertainty. At FF a spare flop and two
# spare gates in front of s_axi_rdata[16] arrived at 277 ps against the 286 ps required, so two spare buffers,
# about 10 ps each, go in front of such an input.
set hold_buffers 2
set padded 0
foreach item $rewires {
  set inst [dict get $cells [lindex $item 0]]
  if {[clock_port [[$inst findITerm CLK] getNet]] ne "axi_clk"} continue
  set iterm [$inst findITerm [lindex $item 1]]
  for {set count 0} {$count < $hold_buffers} {incr count} {
    set master BUFx2_ASAP7_75t_R
    set buffer [nearest [dict get $free_gates $master] [location $inst]]
    dict set free_gates $master [lsearch -all -inline -not -exact [dict get $free_gates $master] $buffer]
    set net [odb::dbNet_create $block eco2_hold$padded]
    move_pin [$buffer findITerm A] [$iterm getNet]
    move_pin [$buffer findITerm Y] $net
    move_pin $iterm $net
    dict set chosen hold$padded $buffer
    incr padded
  }
}

# Report the spares taken
set file [open $report_dir/satseen_spares.txt w]
puts $file "# Spares taken by the ECO, written by flow/eco_satseen.tcl"
puts $file "# patch_cell spare master x_um y_um distance_to_loads_um"
dict for {name inst} $chosen {
  lassign [location $inst] x y
  set output [expr {[is_flop $inst] ? "QN" : "Y"}]
  set far 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [location [$iterm getInst]] load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  puts $file [format "%s %s %s %.3f %.3f %.1f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$far / double($dbu)}]]
  puts [format "eco_satseen: %s on %s (%s), loads up to %.1f um away" $name [$inst getName] \
    [[$inst getMaster] getName] [expr {$far / double($dbu)}]]
}
close $file

# Check that no cell was added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  error "eco_satseen: $changed cells changed and [expr {[llength [$block getInsts]] - [dict size $before]}] added"
}

# List the touched nets for routing
set file [open $report_dir/satseen_touched.txt w]
puts $file "# Nets whose pins the ECO changed, written by flow/eco_satseen.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
# Unroute the touched nets for the router
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/satseen_congestion.rpt
write_db $out
puts "eco_satseen: [dict size $chosen] spares taken, [llength $rewires] pins rewired behind $padded hold buffers, [dict size $touched] nets touched"
puts "eco_satseen: saved $out in [expr {[clock seconds] - $start}] s"
