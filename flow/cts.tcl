# prec_slice clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/4_spare.odb
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Estimate clock wires on M5
# The platform's clock estimate is near M2's resistance, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Find the clock loads of a net, as {x y iterm} in um
proc loads_of {net} {
  global dbu
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm]
  }
  return $loads
}

proc centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Measure a group's width plus height
proc span {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc longer_side {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
}

# Cut loads into groups of at most size loads within span
proc bisect {loads size span} {
  set count [llength $loads]
  if {$count == 0} {
    return {}
  }
  set parts [expr {int(ceil(double($count) / $size))}]
  if {$parts < 2 && ($count < 2 || [span $loads] <= $span)} {
    return [list $loads]
  }
  set parts [expr {max($parts, 2)}]
  set sorted [lsort -real -index [longer_side $loads] $loads]
  set cut [expr {int(round($count * double($parts / 2) / $parts))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [bisect [lrange $sorted $cut end] $size $span]]
}

proc halve {loads} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set sorted [lsort -real -index [longer_side $loads] $loads]
  set cut [expr {[llength $loads] / 2}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc quarter {loads} {
  set parts {}
  foreach half [halve $loads] {
    lappend parts {*}[halve $half]
  }
  return $parts
}

# Drive loads from a cell at their centroid or at a given place
# The cell's input is returned as a load for the level above. A load beyond the edge limit is reached over repeaters
# on the straight line to it.
proc drive {loads cell name {at ""} {type CLOCK} {repeater_cell ""}} {
  global block clock_edge_limit clock_trunk_buffer
  if {$repeater_cell eq ""} {
    set repeater_cell $clock_trunk_buffer
  }
  if {[string match ICG* [[$cell getMaster] getName]]} {
    lassign {CLK GCLK} input output
  } else {
    lassign {A Y} input output
  }
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType $type
  [$cell findITerm $output] connect $net
  lassign [expr {$at eq "" ? [centroid $loads] : $at}] x y
  set repeaters 0
  foreach load $loads {
    lassign $load load_x load_y iterm
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set hops [expr {int(ceil((abs($load_x - $x) + abs($load_y - $y)) / $clock_edge_limit))}]
    set reach $net
    for {set hop 1} {$hop < $hops} {incr hop} {
      incr repeaters
      set repeater [odb::dbInst_create $block [master $repeater_cell] ${name}_repeater_$repeaters]
      [$repeater findITerm A] connect $reach
      set reach [odb::dbNet_create $block ${name}_repeater_${repeaters}_out]
      $reach setSigType $type
      [$repeater findITerm Y] connect $reach
      set fraction [expr {double($hop) / $hops}]
      place_at $repeater [expr {$x + $fraction * ($load_x - $x)}] [expr {$y + $fraction * ($load_y - $y)}]
    }
    $iterm connect $reach
  }
  place_at $cell $x $y
  return [list $x $y [$cell findITerm $input]]
}

set new_cells 0
proc new_buffer {cell prefix} {
  global block new_cells
  incr new_cells
  return [odb::dbInst_create $block [master $cell] ${prefix}_$new_cells]
}

# Drive groups of loads from buffers, or from a clock gate and its clones
# Clones share the gate's enables, so one gate can serve registers spread wider than one cell drives.
proc gather {loads size span prefix {gate ""}} {
  global block clock_branch_buffer clock_tree_gate
  set inputs {}
  set index 0
  foreach group [bisect $loads $size $span] {
    if {$gate eq ""} {
      set cell [new_buffer $clock_branch_buffer $prefix]
    } elseif {$index == 0} {
      set cell $gate
      [$gate findITerm GCLK] disconnect
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
      foreach pin {ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
    }
    if {$gate ne ""} {
      $cell swapMaster [master $clock_tree_gate]
    }
    lappend inputs [drive $group $cell [$cell getName]]
    incr index
  }
  return $inputs
}

# Free any frozen flop for the tree, and freeze it again at the end
set frozen_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [is_flop $inst]} {
    lappend frozen_flops $inst
    $inst setDoNotTouch 0
  }
}

# Collect the clock loads under each clock pin and gate
set tree [dict create]
set old_nets {}
proc collect {net owner} {
  global tree old_nets
  lappend old_nets $net
  foreach load [loads_of $net] {
    set inst [[lindex $load 2] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend tree $owner,gates $inst
      collect [[$inst findITerm GCLK] getNet] $inst
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend tree $owner,macros $load
    } else {
      dict lappend tree $owner,flops $load
    }
  }
}
foreach clock {core_clk axi_clk} {
  collect [$block findNet $clock] $clock
}

# Take the return-link station flops out, by row
lassign $corridor corridor_x1 corridor_x2
set station_rows [dict create]
set flops {}
foreach load [dict get $tree core_clk,flops] {
  lassign $load x y
  if {$x > $corridor_x1 && $x < $corridor_x2} {
    dict lappend station_rows [format %.3f $y] $load
  } else {
    lappend flops $load
  }
}
dict set tree core_clk,flops $flops

# Put the registers of one owner on leaves
proc leaves {owner} {
  global tree clock_leaf_size clock_leaf_span clock_leaf_buffer
  if {![dict exists $tree $owner,flops]} {
    return {}
  }
  set inputs {}
  foreach group [bisect [dict get $tree $owner,flops] $clock_leaf_size $clock_leaf_span] {
    set cell [new_buffer $clock_leaf_buffer clock_leaf]
    lappend inputs [drive $group $cell [$cell getName]]
  }
  return $inputs
}

# Give each macro clock pin a leaf of its own beside the pin
# A macro clock pin loads about 25 fF, as much as a full leaf of registers.
proc macro_leaves {owner} {
  global tree clock_macro_buffer dbu
  if {![dict exists $tree $owner,macros]} {
    return {}
  }
  set inputs {}
  foreach load [dict get $tree $owner,macros] {
    set macro [[lindex $load 2] getInst]
    set box [$macro getBBox]
    set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] / double($dbu) + 1.0 : [$box xMin] / double($dbu) - 2.0}]
    set cell [new_buffer $clock_macro_buffer clock_macro]
    lappend inputs [drive [list $load] $cell [$cell getName] [list $x [lindex $load 1]]]
  }
  return $inputs
}

# Build leaves, branches and groups of each clock
# Every register sits three cells under the trunk: a group buffer or an outer gate, a branch buffer or a gate, and
# a leaf buffer.
set trunk_loads [dict create]
foreach clock {core_clk axi_clk} {
  set branches [gather [concat [leaves $clock] [macro_leaves $clock]] $clock_branch_size $clock_branch_span clock_branch]
  set groups {}
  foreach gate [dict get $tree $clock,gates] {
    if {![dict exists $tree $gate,gates]} {
      lappend branches {*}[gather [leaves $gate] $clock_branch_size $clock_branch_span "" $gate]
      continue
    }

    # Put a gate over gates at the group level
    set inner [gather [leaves $gate] $clock_branch_size $clock_branch_span clock_branch]
    foreach inner_gate [dict get $tree $gate,gates] {
      lappend inner {*}[gather [leaves $inner_gate] $clock_branch_size $clock_branch_span "" $inner_gate]
    }
    lappend groups {*}[gather $inner $clock_group_size $clock_group_span "" $gate]
  }

  # Give each station row a leaf, driven from the corridor's west edge, and each station one branch buffer
  # The two flops of any scan link inside a station then share every cell above their leaves, which carry like loads,
  # so the link holds at the fast corner without a delay cell.
  if {$clock eq "core_clk"} {
    set stations [dict create]
    set middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
    dict for {y loads} $station_rows {
      set cell [new_buffer $clock_leaf_buffer clock_row]
      dict lappend stations [expr {$y > $middle}] [drive $loads $cell [$cell getName] [list [expr {$corridor_x1 - 1.0}] $y]]
    }
    dict for {side rows} $stations {
      set cell [new_buffer $clock_branch_buffer clock_station]
      lappend branches [drive $rows $cell [$cell getName] [list [expr {$corridor_x1 - 1.5}] [lindex [centroid $rows] 1]]]
    }
    puts "cts: [dict size $station_rows] station rows, each on a leaf of its own"
  }
  lappend groups {*}[gather $branches $clock_group_size $clock_group_span clock_group]
  dict set trunk_loads $clock $groups
  puts "cts: $clock, [llength $branches] branch drivers and [llength $groups] group drivers"
}

# Plan the trunk levels from the root down
# A part wider than the quarter span is halved and a narrower one quartered, until no part holds more loads than the
# trunk fanout.
proc trunk_plan {loads} {
  global clock_trunk_fanout clock_trunk_quarter_span
  set plan {}
  set parts [list $loads]
  while {[tcl::mathfunc::max {*}[lmap part $parts {llength $part}]] > $clock_trunk_fanout} {
    set wide [expr {[tcl::mathfunc::max {*}[lmap part $parts {span $part}]] > $clock_trunk_quarter_span}]
    lappend plan [expr {$wide ? "halve" : "quarter"}]
    set parts [concat {*}[lmap part $parts {[lindex $plan end] $part}]]
  }
  return $plan
}

# Build a trunk of equal depth to every load, each buffer in the middle of what it drives
proc trunk {loads plan} {
  global clock_trunk_buffer
  if {[llength $plan]} {
    set loads [lmap part [[lindex $plan 0] $loads] {trunk $part [lrange $plan 1 end]}]
  }
  set cell [new_buffer $clock_trunk_buffer clock_trunk[llength $plan]]
  return [drive $loads $cell [$cell getName]]
}

# Carry each clock from its pin to its trunk over repeaters
set trunk_tops [dict create]
foreach clock {core_clk axi_clk} {
  set loads [dict get $trunk_loads $clock]
  set plan [trunk_plan $loads]
  set top [trunk $loads $plan]
  dict set trunk_tops $clock $top
  lassign $top x2 y2 input
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x1 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y1 [expr {[$pin_box yMin] / double($dbu) - 3.0}]
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set hops [expr {max(1, int(ceil($length / $clock_repeater_distance)))}]
  set net [$block findNet $clock]
  for {set hop 0} {$hop < $hops} {incr hop} {
    set inst [odb::dbInst_create $block [master $clock_root_buffer] ${clock}_root_$hop]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${clock}_root_${hop}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set fraction [expr {double($hop) / $hops}]
    place_at $inst [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]
  }
  $input connect $net
  puts [format "cts: %s trunk of %d levels over %d groups, %.0f um from the pin over %d repeaters" \
    $clock [expr {[llength $plan] + 1}] [llength $loads] $length $hops]
}

# Remove the nets that the tree left empty
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
detailed_placement
puts "cts: tree built after [expr {[clock seconds] - $start}] s"

# Read the constraints with propagated clocks
# The clocks are propagated before the estimate, since an ideal clock network gets no wire parasitics.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Swap a cell, and estimate its nets again, since a swap drops the wire parasitics of the net into it
proc swap {inst cell} {
  $inst swapMaster $cell
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_clock_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

# List the tree cells by depth and the sinks under each
proc walk {net depth} {
  global cells_at sinks_of
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_cell $inst]} {
      dict lappend cells_at $depth $inst
      set below [walk [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
      dict set sinks_of $inst $below
      lappend sinks {*}$below
    } else {
      lappend sinks [sta_pin $iterm]
    }
  }
  return $sinks
}

proc walk_clock {clock} {
  global cells_at sinks_of block
  set cells_at [dict create]
  set sinks_of [dict create]
  return [walk [$block findNet $clock] 0]
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta_pin $iterm]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc candidates {inst} {
  global clock_buffer_sizes clock_gate_sizes
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? $clock_gate_sizes : $clock_buffer_sizes}]
}

proc input_of {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Upsize each cell whose loads see too slow an edge, from the root down
proc fix_slew {clock} {
  global cells_at clock_slew_target
  walk_clock $clock
  set resized 0
  foreach depth [lsort -integer [dict keys $cells_at]] {
    foreach inst [dict get $cells_at $depth] {
      set best_slew [worst_load_slew $inst]
      if {$best_slew <= $clock_slew_target} continue
      set original [$inst getMaster]
      set best $original
      foreach cell [candidates $inst] {
        swap $inst [master $cell]
        set slew [worst_load_slew $inst]
        if {$slew < $best_slew} {
          set best [master $cell]
          set best_slew $slew
        }
        if {$slew <= $clock_slew_target} break
      }
      if {$best ne $original} {
        incr resized
      }
      swap $inst $best
      if {$best_slew > $clock_slew_target} {
        puts [format "cts: %s still gives %.1f ps of slew" [$inst getName] $best_slew]
      }
    }
  }
  puts "cts: $clock, $resized cells upsized for slew"
}

# Size a cell for its delay less the lateness of the sinks under it
# Sizes that break the slew target at its own loads or at its driver's loads are passed over.
proc resize_for {inst late} {
  global clock_slew_target
  set input [sta_pin [input_of $inst]]
  set output [sta_pin [$inst getFirstOutput]]
  set driver [[[input_of $inst] getNet] getFirstOutput]
  set original [$inst getMaster]
  set wanted [expr {[arrival $output] - [arrival $input] - $late}]
  set best $original
  set best_error [expr {abs($late)}]
  foreach cell [candidates $inst] {
    swap $inst [master $cell]
    set error [expr {abs([arrival $output] - [arrival $input] - $wanted)}]
    set slew_met [expr {[worst_load_slew $inst] <= $clock_slew_target &&
      ($driver eq "NULL" || [worst_load_slew [$driver getInst]] <= $clock_slew_target)}]
    if {$slew_met && $error < $best_error - 0.5} {
      set best [master $cell]
      set best_error $error
    }
  }
  swap $inst $best
  return [expr {$best ne $original}]
}

# Match the mean arrival under every cell to the clock's mean, from the root down
proc balance {clock} {
  global cells_at sinks_of clock_balance_tolerance
  set sinks [walk_clock $clock]
  set resized 0
  foreach depth [lsort -integer [dict keys $cells_at]] {
    set mean [mean_arrival $sinks]
    foreach inst [dict get $cells_at $depth] {
      set late [expr {[mean_arrival [dict get $sinks_of $inst]] - $mean}]
      if {abs($late) > $clock_balance_tolerance} {
        incr resized [resize_for $inst $late]
      }
    }
  }
  set arrivals [lmap pin $sinks {arrival $pin}]
  puts [format "cts: %s balanced by %d resizes, sinks from %.1f to %.1f ps late at the slow corner" $clock $resized \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Fix slew, then balance each clock
foreach clock {core_clk axi_clk} {
  fix_slew $clock
  balance $clock
}

# Average the register arrival of a clock
proc register_mean {clock} {
  set registers {}
  foreach pin [walk_clock $clock] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  return [mean_arrival $registers]
}

# Delay axi_clk at its trunk to the insertion of core_clk
# axi_clk reaches its pin with the core_clk edge that it follows, so both trees need the same mean insertion.
set core_mean [register_mean core_clk]
set axi_mean [register_mean axi_clk]
set trunk_input [lindex [dict get $trunk_tops axi_clk] 2]
set delays {}
while {$core_mean - $axi_mean > $clock_delay_step / 2.0} {
  set net [$trunk_input getNet]
  set inst [odb::dbInst_create $block [master $clock_delay_buffer] axi_clk_delay_[llength $delays]]
  set delayed [odb::dbNet_create $block axi_clk_delay_[llength $delays]_out]
  $delayed setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  $trunk_input disconnect
  $trunk_input connect $delayed
  set box [[$trunk_input getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  foreach changed [list $net $delayed] {
    est::estimate_parasitic_net [sta::find_net [$changed getName]]
  }
  lappend delays $inst
  set axi_mean [register_mean axi_clk]
}

# Size the last delay buffer for the closest match
if {[llength $delays]} {
  set inst [lindex $delays end]
  set best [$inst getMaster]
  set best_gap [expr {abs($core_mean - $axi_mean)}]
  foreach cell $clock_buffer_sizes {
    swap $inst [master $cell]
    set gap [expr {abs($core_mean - [register_mean axi_clk])}]
    if {$gap < $best_gap} {
      set best [master $cell]
      set best_gap $gap
    }
  }
  swap $inst $best
  set axi_mean [register_mean axi_clk]
}
puts [format "cts: %d delay buffers on axi_clk, mean insertion core_clk %.1f ps, axi_clk %.1f ps late at the slow corner" \
  [llength $delays] $core_mean $axi_mean]

# Build the scan enable tree over the placed gates and flops
source [file dirname [info script]]/scan_enable.tcl

# Repair the enable nets that the gate clones lengthened
# Case analysis hides scan_en from repair, so it is lifted here as in placement.
set_dont_use $place_dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize and save
# The repair session reads the constraints again on the tree.
detailed_placement
foreach inst $frozen_flops {
  $inst setDoNotTouch 1
}
global_connect
write_db $stage_dir/5_1_cts.odb
puts "cts: saved $stage_dir/5_1_cts.odb"

# Report the tree's cells, and its insertion at the slow corner
estimate_parasitics -placement
set file [open $report_dir/cts_tree.txt w]
set cells [dict create]
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {[is_clock_cell $inst] && $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict incr cells [[$inst getMaster] getName]
  }
}
dict for {cell number} $cells {
  puts $file "cells_$cell $number"
}
foreach clock {core_clk axi_clk} {
  set arrivals [lmap pin [walk_clock $clock] {arrival $pin}]
  set line [format "%s: %d sinks, late arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts "cts: $line"
  puts $file $line
}
close $file
puts "cts: done in [expr {[clock seconds] - $start}] s"
