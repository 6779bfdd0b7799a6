# prec_slice_mute functional ECO on the released routed database

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set out $::env(MUTE_OUT)
set out_dir [file dirname $out]
set report_dir $out_dir/reports
file mkdir $report_dir
set start [clock seconds]

read_db $::env(MUTE_START)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Note every start cell and net
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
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

remove_fillers
global_route -start_incremental

set isolation_cell BUFx4_ASAP7_75t_R

# Edit primitives of the generated patch
set touched [dict create]
set added {}
set new_flops {}
set clock_pins {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_net {kind name} {
  if {![dict exists $::nets $name]} {
    error "eco_mute: no $kind net $name in the database"
  }
  set net [dict get $::nets $name]
  if {$kind ne "old"} {
    return $net
  }

  # Tap an input port after its port buffer
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[lindex $iterms 0] getInst] getMaster] getName]]} {
      return [[[lindex $iterms 0] getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_net {name} {
  dict set ::nets $name [odb::dbNet_create $::block $name]
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  lappend ::added $inst
  dict set ::cells $name $inst
}

# Build each new register as the scan flop, as the scan stage does
proc eco_flop {name master} {
  if {![string match DFFHQN* $master]} {
    error "eco_mute: register $name is a $master, which has no scan twin here"
  }
  eco_cell $name $::scan_flop
  lappend ::new_flops [dict get $::cells $name]
}

proc eco_pin {name pin kind net} {
  set target [find_net $kind $net]
  [[dict get $::cells $name] findITerm $pin] connect $target
  touch $target
}

proc eco_clock {name pin kind root} {
  lappend ::clock_pins [list [dict get $::cells $name] $pin $kind $root]
}

proc eco_rewire {name pin kind net} {
  set iterm [[dict get $::cells $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set target [find_net $kind $net]
  $iterm connect $target
  touch $target
}

# Drive an output port from a new net, through its port buffer where it has one
proc eco_port {name kind net} {
  set bterm [$::block findBTerm $name]
  set driver [[$bterm getNet] getFirstOutput]
  set target [find_net $kind $net]
  touch [$bterm getNet]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    touch [$input getNet]
    $input disconnect
    $input connect $target
  } else {
    $bterm disconnect
    $bterm connect $target
  }
  touch $target
}

proc eco_remove_flop {name} {
  error "eco_mute: the patch removes register $name, which this script does not handle"
}

# Apply the patch
source $::env(MUTE_EDITS)
puts "eco_mute: [llength $added] cells and [llength $new_flops] registers added, [dict size $touched] nets touched"

# Remove logic that nothing reads any more
proc unread {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc sweep {} {
  set removed {}
  set work [dict keys $::touched]
  while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_flop $inst] || [string match ICG* [$master getName]] || ![unread $inst]} continue
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set dead [$output getNet]
          dict unset ::touched [$dead getName]
          odb::dbNet_destroy $dead
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach input $inputs {
        touch $input
        lappend work [$input getName]
      }
    }
  }
  return $removed
}

set removed [sweep]
puts "eco_mute: [llength $removed] cells removed that nothing reads"

set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}

# Place each new cell at the mean of its placed neighbours
# Each net counts once, at the centre of its other placed cells, so that a wide net does not outweigh the rest.
proc neighbours_mean {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set terms [$net getITerms]
    if {[llength $terms] > 40} continue
    set net_x 0.0
    set net_y 0.0
    set net_count 0
    foreach other $terms {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      set net_x [expr {$net_x + $x}]
      set net_y [expr {$net_y + $y}]
      incr net_count
    }
    if {$net_count} {
      set sum_x [expr {$sum_x + $net_x / $net_count}]
      set sum_y [expr {$sum_y + $net_y / $net_count}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set fresh [concat $added]
for {set round 0} {$round < 6 && [llength $fresh]} {incr round} {
  set waiting {}
  foreach inst $fresh {
    set at [neighbours_mean $inst]
    if {$at eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
  }
  set fresh $waiting
}
if {[llength $fresh]} {
  error "eco_mute: [llength $fresh] new cells have no placed neighbour"
}

# Settle the new cells among each other
# Placed once, a new cell sees only the neighbours placed before it, and a chain of new gates between two groups of
# start cells went back and forth between them. Each pass puts every new cell again at the mean of its neighbours,
# new ones included.
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    $inst setLocation {*}[neighbours_mean $inst]
  }
}

# Legalize the new cells only
# Two sites on each side keep the pins of the locked start cells reachable, and spread the new cells out of the
# densest rows.
proc legalize {} {
  set padded {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      lappend padded [get_cells [$inst getName]]
    }
  }
  set_placement_padding -instances $padded -left 2 -right 2
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Isolate each start net from its new loads
# A start net that feeds three new cells, or one more than 25 um from its driver, drives them through a new buffer
# beside the driver. The start net then gains one short stub, and repair works on the new net behind the buffer.
set isolated 0
set isolators {}
dict for {name net} $touched {
  if {![dict exists $start_nets $name] || [$block findNet $name] eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] dx dy
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $new_names [[$iterm getInst] getName]]} continue
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > 25 * $dbu} {
      set far 1
    }
  }
  if {[llength $loads] < 3 && !$far} continue
  set buffer [odb::dbInst_create $block [$db findMaster $isolation_cell] eco1_iso_$isolated]
  set branch [odb::dbNet_create $block eco1_iso_net_$isolated]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set new_names [$buffer getName] 1
  touch $branch
  incr isolated
}
puts "eco_mute: $isolated start nets drive their new loads through a buffer beside their driver"
legalize

# Clock, scan enable and the clock domain of every start register
proc clock_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [list [$bterm getName] 0]
  }
  if {$root eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lassign [clock_root [$input getNet]] port gated
        set root [list $port [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]]
      }
    }
  }
  dict set ::roots $net $root
  return $root
}

set roots [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst] || ![dict exists $before [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] eq "NULL"} continue
  lassign [clock_root [$clock getNet]] port gated
  if {$port eq "" || $gated} continue
  dict lappend registers $port $inst
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Hang each new register on the leaf of its nearest ungated neighbour, with its scan enable
foreach item $clock_pins {
  lassign $item inst pin kind root
  if {$kind ne "port" || ![dict exists $registers $root]} {
    error "eco_mute: [$inst getName]/$pin needs a $kind clock $root, which this script does not place"
  }
  set neighbour [nearest $inst [dict get $registers $root]]
  foreach own [list $pin SE] theirs {CLK SE} {
    set net [[$neighbour findITerm $theirs] getNet]
    [$inst findITerm $own] connect $net
    touch $net
  }
  dict set domain $inst $root
  puts [format "eco_mute: %s on the %s leaf of %s" [$inst getName] $root [$neighbour getName]]
}

# Read the released scan chains
set chains [dict create]
set chain_clock [dict create]
set file [open $::env(MUTE_CHAINS_IN)]
foreach line [split [read $file] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line chain position clock name
  dict lappend chains $chain [dict get $cells $name]
  dict set chain_clock $chain $clock
}
close $file

set scan_tap_cell BUFx2_ASAP7_75t_R

# Insert each new register after the nearest register of its own clock in a chain
foreach inst $new_flops {
  set root [dict get $domain $inst]
  set candidates {}
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] ne $root} continue
    lappend candidates {*}[lrange $members 0 end-1]
  }
  set previous [nearest $inst $candidates]
  dict for {chain members} $chains {
    set position [lsearch -exact $members $previous]
    if {$position >= 0} break
  }
  set next [lindex $members [expr {$position + 1}]]
  set input [$next findITerm SI]
  touch [$input getNet]
  $input disconnect
  $input connect [[$inst findITerm QN] getNet]

  # Tap the previous register through a buffer of its own, which hold repair can then size
  set tap [odb::dbInst_create $block [$db findMaster $scan_tap_cell] eco1_scan_[llength $added]]
  lappend added $tap
  set tap_net [odb::dbNet_create $block eco1_scan_net_[llength $added]]
  [$tap findITerm A] connect [[$previous findITerm QN] getNet]
  [$tap findITerm Y] connect $tap_net
  [$inst findITerm SI] connect $tap_net
  $tap setLocation {*}[$inst getLocation]
  $tap setPlacementStatus PLACED
  touch [[$previous findITerm QN] getNet]
  touch $tap_net
  dict set chains $chain [linsert $members [expr {$position + 1}] $inst]
  puts "eco_mute: [$inst getName] in scan chain $chain after [$previous getName]"
}
lappend removed {*}[sweep]

# Write the new chain order
set file [open $::env(MUTE_CHAINS_OUT) w]
puts $file "# Scan chain order of the ECO database, written by flow/eco_mute.tcl"
puts $file "# chain position clock instance x_um y_um"
dict for {chain members} $chains {
  set position 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    puts $file [format "%d %d %s %s %.3f %.3f" $chain $position [dict get $chain_clock $chain] \
      [string map {\\ ""} [$inst getName]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr position
  }
}
close $file
global_connect

# Keep the start's own freeze on the return-link stations
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set frozen_cells [$inst getName] 1
  }
}
set frozen_nets [dict create]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set frozen_nets [$net getName] 1
  }
}

# Repair the new logic only
# Start nets are left alone. Start cells stay free, since a new net that ends on one (a D or SI pin) could not be
# buffered otherwise. A start cell may change threshold voltage in place, and one that repair resizes gets its own
# master back afterwards.
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name]} {
    $net setDoNotTouch 1
  }
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
sta::redirect_file_begin $report_dir/mute_placed_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
sta::redirect_file_end
set_dont_use $place_dont_use

# Repair slew and capacitance with a margin of 10%
# On the base with spare cells, routing took the mask bits' fanout 5 ps past the 320 ps slew limit, which the
# placement estimate had kept under it.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_buffer_percent 1 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap

# Repair func hold, with 25 ps more uncertainty from core_clk to axi_clk
# The placement estimate puts core_clk 43 ps and axi_clk 22 ps later than the routed tree does, so a core_clk to
# axi_clk path through new logic reads about 20 ps more hold slack here than after routing (s_axi_rdata[6]: +12.1
# placed, -8.7 routed). The SDC's 58 ps are raised to 83 for this repair only.
set_clock_uncertainty -hold 83 -from [get_clocks core_clk] -to [get_clocks axi_clk]
repair_timing -hold -hold_margin 6 -setup_margin 0 -max_buffer_percent 1 -skip_buffer_removal
report_corners mute_placed $report_dir/mute_placed_slack.txt
sta::redirect_file_begin $report_dir/mute_repaired_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
sta::redirect_file_end
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 6 -setup_margin 0 -max_buffer_percent 1 -skip_buffer_removal
set restored 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set master [$db findMaster [lindex [dict get $before $name] 0]]
  if {$master eq [$inst getMaster]} continue
  if {[$master getWidth] == [[$inst getMaster] getWidth]} {
    incr swapped
  } else {
    $inst swapMaster $master
    incr restored
  }
}
puts "eco_mute: $swapped start cells changed threshold voltage in place, $restored resized cells given their own master back"
legalize
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $frozen_cells [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $frozen_nets [$net getName]]
}

# Count what changed
set added_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      error "eco_mute: start cell $name was moved"
    }
    continue
  }
  lappend added_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
}

# Route again every start net that crosses a new cell on M1 or M2
# A new cell stands where filler stood, often under start wires on M2, and the scan flops have M2 pins and
# obstructions. The incremental router keeps the wires of nets that it was not given, and on the recovery base it
# held 216 shorts and end-of-line markers against them through 64 iterations. Unrouting the nets whose M1 or M2
# shapes, or V1 or V2 vias, overlap a new cell gives it the room. Clock nets keep their wires, so that the tree's
# latencies stay as signed off.
set grid_size [expr {2 * $dbu}]
set footprints [dict create]
foreach inst $added_cells {
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $grid_size}]} {$i <= [$box xMax] / $grid_size} {incr i} {
    for {set j [expr {[$box yMin] / $grid_size}]} {$j <= [$box yMax] / $grid_size} {incr j} {
      dict lappend footprints "$i $j" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc over_new_cell {shape} {
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  for {set i [expr {$x0 / $::grid_size}]} {$i <= $x1 / $::grid_size} {incr i} {
    for {set j [expr {$y0 / $::grid_size}]} {$j <= $y1 / $::grid_size} {incr j} {
      if {![dict exists $::footprints "$i $j"]} continue
      foreach box [dict get $::footprints "$i $j"] {
        lassign $box left bottom right top
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
          return 1
        }
      }
    }
  }
  return 0
}
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {!$found && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2}} {
        set found [over_new_cell $shape]
      }
    }
  }
  if {$found} {
    touch $net
    incr crossing
  }
}
puts "eco_mute: $crossing start nets cross a new cell on M1 or M2 and are routed again"

# Route the touched nets again
set routed 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr routed
}
set file [open $report_dir/mute_removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file
puts "eco_mute: [llength $added_cells] cells added, [llength $removed] removed, $routed nets to route"
global_route -end_incremental -congestion_report_file $report_dir/mute_congestion.rpt
write_db $::env(MUTE_PLACED)
puts "eco_mute: saved $::env(MUTE_PLACED) after [expr {[clock seconds] - $start}] s"
