# prec_slice clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/4_place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Estimate clock wires on M5
# The platform's clock estimate is near M2's resistance, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

set_dont_use $place_dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set block [ord::get_db_block]
set start [clock seconds]

# Take the macro clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked well ahead of their registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in {core_clk axi_clk}} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# Free any frozen flop for the tree builder, which stops on a dont_touch sink
set frozen_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [is_flop $inst]} {
    lappend frozen_flops $inst
    $inst setDoNotTouch 0
  }
}

# Build the trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none
foreach inst $frozen_flops {
  $inst setDoNotTouch 1
}
puts "cts: trees built after [expr {[clock seconds] - $start}] s"

# Find the leaf nets of the register tree, ungated
proc ungated_leaves {clock} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} { incr flops }
    }
    if {$flops == 0} continue

    # Walk up through buffers only, so a leaf behind a clock gate is never taken
    set upstream $net
    set root ""
    for {set depth 0} {$depth < 32} {incr depth} {
      set bterms [$upstream getBTerms]
      if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
        break
      }
      set up [$upstream getFirstOutput]
      if {$up eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$up getInst] getMaster] getName]]} break
      set upstream [[[$up getInst] findITerm A] getNet]
    }
    if {$root eq $clock} {
      lappend leaves [list $net [lindex [[$driver getInst] getLocation] 0] [lindex [[$driver getInst] getLocation] 1]]
    }
  }
  return $leaves
}

# Hang each macro clock pin on a buffer of its own, beside the nearest leaf buffer of its register tree
# A macro clock pin loads 25 fF, so two of them on a leaf net would slow that leaf by about 100 ps.
set leaves [dict create]
foreach clock {core_clk axi_clk} {
  dict set leaves $clock [ungated_leaves $clock]
}
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 2 * $dbu : [$box xMin] - 3 * $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the $clock tree for [$macro getName]"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$count]
  set net [odb::dbNet_create $block macro_clknet_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on macro_clkbuf_%d beside %s, %.1f um away" [$macro getName] [[$iterm getMTerm] getName] \
    $count [[[$best getFirstOutput] getInst] getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
detailed_placement

# Mean clock arrival at the registers of one clock, at the slow corner
proc mean_insertion {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival_clocks [get_property $pin clocks]
    if {[llength $arrival_clocks] != 1 || [get_name [lindex $arrival_clocks 0]] ne $clock} continue
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Balance axi_clk to core_clk with buffers at the axi_clk root
# axi_clk reaches its port with the core_clk edge that it follows, so the two trees need equal insertion delay.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set core_insertion [mean_insertion core_clk]
set axi_insertion [mean_insertion axi_clk]
puts [format "cts: insertion at the slow corner core_clk %.1f ps, axi_clk %.1f ps" $core_insertion $axi_insertion]
set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] / double([$block getDbUnitsPerMicron])}]
set pin_y [expr {[$pin_box yMin] / double([$block getDbUnitsPerMicron])}]
set added 0
while {$core_insertion - $axi_insertion > 10.0 && $added < 12} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net axi_clk -buffer_name axi_clk_delay_$added \
    -location [list $pin_x [expr {$pin_y - 3.0 - 0.3 * $added}]]
  incr added
  estimate_parasitics -placement
  set axi_insertion [mean_insertion axi_clk]
}
puts [format "cts: %d delay buffers on axi_clk, insertion core_clk %.1f ps, axi_clk %.1f ps" $added $core_insertion $axi_insertion]
detailed_placement

# Save the tree
# The repair session reads the constraints again on it.
global_connect
write_db $stage_dir/5_1_cts.odb
puts "cts: saved $stage_dir/5_1_cts.odb"
report_clock_skew -setup
puts "cts: done in [expr {[clock seconds] - $start}] s"
