# prec_slice spare cells

source [file dirname [info script]]/settings.tcl
set library_corner $slow_corner
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist.tcl

set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set start [clock seconds]

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centroid_of {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "spares: no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Collect the occupied sites of every row
# Macros count with their halo, and cells keep one free site on each side of a spare.
set row_index 0
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  lappend rows [list $row_index $x $y [$row getSiteCount] [$row getOrient] [$box yMax]]
  set busy($row_index) {}
  dict lappend rows_at $y $row_index
  incr row_index
}
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 2]}]

proc occupy {x1 y1 x2 y2} {
  global rows rows_at busy site_dbu row_height
  set first [expr {$y1 - (($y1 % $row_height) + $row_height) % $row_height}]
  for {set y $first} {$y < $y2} {incr y $row_height} {
    if {![dict exists $rows_at $y]} continue
    foreach index [dict get $rows_at $y] {
      lassign [lindex $rows $index] - origin - count
      set from [expr {max(0, ($x1 - $origin) / $site_dbu)}]
      set to [expr {min($count, ($x2 - $origin + $site_dbu - 1) / $site_dbu)}]
      if {$from < $to} {
        lappend busy($index) [list $from $to]
      }
    }
  }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Keep the corridor free, with a margin for its edge rows
lassign $corridor corridor_x1 corridor_x2
set corridor_x1 [expr {round(($corridor_x1 - $spare_corridor_margin) * $dbu)}]
set corridor_x2 [expr {round(($corridor_x2 + $spare_corridor_margin) * $dbu)}]
occupy $corridor_x1 [[$block getCoreArea] yMin] $corridor_x2 [[$block getCoreArea] yMax]

proc free_runs {index} {
  global rows busy
  set count [lindex $rows $index 3]
  set runs {}
  set at 0
  foreach span [lsort -integer -index 0 $busy($index)] {
    lassign $span from to
    if {$from > $at} {
      lappend runs [list $at $from]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $count} {
    lappend runs [list $at $count]
  }
  return $runs
}

# Place a cell at the free site nearest to a point, one site clear of its neighbours
proc place_near {inst cx cy} {
  global rows rows_at busy site_dbu row_height spare_search_rows
  set width [expr {[[$inst getMaster] getWidth] / $site_dbu}]
  set best {}
  set row_y [expr {$cy - (($cy % $row_height) + $row_height) % $row_height}]
  for {set step 0} {$step <= $spare_search_rows} {incr step} {
    foreach y [lsort -unique [list [expr {$row_y + $step * $row_height}] [expr {$row_y - $step * $row_height}]]] {
      if {![dict exists $rows_at $y]} continue
      foreach index [dict get $rows_at $y] {
        lassign [lindex $rows $index] - origin - - orient
        foreach run [free_runs $index] {
          lassign $run from to
          if {$to - $from < $width + 2} continue
          set site [expr {($cx - $origin) / $site_dbu - $width / 2}]
          set site [expr {max($from + 1, min($to - 1 - $width, $site))}]
          set x [expr {$origin + $site * $site_dbu}]
          set distance [expr {abs($x + $width * $site_dbu / 2 - $cx) + abs($y + $row_height / 2 - $cy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index $site $x $y $orient]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] < $step * $row_height} break
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName] near [um $cx] [um $cy]"
  }
  lassign $best distance index site x y orient
  lappend busy($index) [list [expr {$site - 1}] [expr {$site + $width + 1}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Lay the island grid over the standard-cell rows
# A grid square counts when rows cover at least half of it, and its island sits at the centre of its free sites.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set centers {}
for {set y1 [$core yMin]} {$y1 + $pitch / 2 < [$core yMax]} {incr y1 $pitch} {
  for {set x1 [$core xMin]} {$x1 + $pitch / 2 < [$core xMax]} {incr x1 $pitch} {
    set x2 [expr {$x1 + $pitch}]
    set y2 [expr {$y1 + $pitch}]
    set covered 0
    set free 0
    set sum_x 0.0
    set sum_y 0.0
    set first [expr {$y1 - (($y1 % $row_height) + $row_height) % $row_height}]
    for {set y $first} {$y < $y2} {incr y $row_height} {
      if {$y < $y1 || ![dict exists $rows_at $y]} continue
      foreach index [dict get $rows_at $y] {
        lassign [lindex $rows $index] - origin - count
        set row_x2 [expr {$origin + $count * $site_dbu}]
        incr covered [expr {max(0, min($row_x2, $x2) - max($origin, $x1))}]
        incr covered [expr {-max(0, min($row_x2, $x2, $corridor_x2) - max($origin, $x1, $corridor_x1))}]
        foreach run [free_runs $index] {
          lassign $run from to
          set run_x1 [expr {max($x1, $origin + $from * $site_dbu)}]
          set run_x2 [expr {min($x2, $origin + $to * $site_dbu)}]
          if {$run_x2 <= $run_x1} continue
          set length [expr {$run_x2 - $run_x1}]
          incr free $length
          set sum_x [expr {$sum_x + $length * ($run_x1 + $run_x2) / 2.0}]
          set sum_y [expr {$sum_y + $length * ($y + $row_height / 2.0)}]
        }
      }
    }
    set rows_in_square [expr {$pitch / $row_height}]
    if {$covered >= $rows_in_square * $pitch / 2 && $free > 0} {
      lappend centers [list grid [expr {round($sum_x / $free)}] [expr {round($sum_y / $free)}]]
    }
  }
}
puts "spares: [llength $centers] grid squares of [expr {round($spare_pitch)}] um on the rows"

# Add the islands beside the read data register and the output merge
lappend centers [list regs {*}[centroid_of $spare_regs_anchor]]
lappend centers [list merge {*}[centroid_of $spare_merge_anchor]]

# Build the islands
set core_net [$block findNet core_clk]
set axi_net [$block findNet axi_clk]
set enable_net [[$block findBTerm scan_en] getNet]
set island 0
set spare_flops {}
set frozen_cells {}
set frozen_nets {}
set report [open $report_dir/spare_cells.txt w]
puts $report "# Spare cells, written by flow/spares.tcl"
puts $report "# island kind cell master x_um y_um"
foreach center $centers {
  lassign $center kind cx cy
  set prefix [format "spare_%02d" $island]

  # Tie cells
  set ties {}
  foreach {cell pin} [concat $tie_lo $tie_hi] level {low high} {
    set inst [odb::dbInst_create $block [master $cell] ${prefix}_tie$level]
    place_near $inst $cx $cy
    set net [odb::dbNet_create $block ${prefix}_$level]
    [$inst findITerm $pin] connect $net
    lappend frozen_cells $inst
    lappend frozen_nets $net
    dict set ties $pin $net
    puts $report "$island $kind [$inst getName] $cell [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
  }

  # Gates with tied inputs and open outputs
  set count [dict create]
  foreach {cell level} $spare_gates {
    set type [lindex [split $cell _] 0]
    dict incr count $type
    set inst [odb::dbInst_create $block [master $cell] ${prefix}_[string tolower $type]_[dict get $count $type]]
    place_near $inst $cx $cy
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $ties $level]
      }
    }
    lappend frozen_cells $inst
    puts $report "$island $kind [$inst getName] $cell [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
  }

  # Scan flops with D tied low, on an ungated clock and the scan enable
  # The flops stay free of dont_touch, so that the clock tree and the scan enable tree can reach them.
  set clocks [lrepeat $spare_flops_per_island core_clk]
  if {$kind eq "regs"} {
    lappend clocks {*}[lrepeat $spare_axi_flops axi_clk]
  }
  set flop_number 0
  foreach clock $clocks {
    incr flop_number
    set inst [odb::dbInst_create $block [master $scan_flop] ${prefix}_flop_$flop_number]
    place_near $inst $cx $cy
    [$inst findITerm D] connect [dict get $ties L]
    [$inst findITerm CLK] connect [expr {$clock eq "core_clk" ? $core_net : $axi_net}]
    [$inst findITerm SE] connect $enable_net
    lappend spare_flops [list $inst $clock]
    puts $report "$island $kind [$inst getName] $scan_flop [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
  }
  incr island
}
close $report
puts "spares: $island islands, [llength $spare_flops] flops"

# Read the chains that placement stitched
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [string map {\\ ""} [$inst getName]] $inst
}
set chains [dict create]
set chain_clock [dict create]
set file [open $stage_dir/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line chain position clock name
  dict lappend chains $chain [dict get $cells $name]
  dict set chain_clock $chain $clock
}
close $file

# Share the flops out among the chains of their clock, nearest first
# Each chain takes at most its share, so the chains of one clock stay balanced. A
# return-link station flop is never a neighbour, since its output net is frozen.
proc distance_to {inst other} {
  lassign [$inst getLocation] x1 y1
  lassign [$other getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set pairs {}
set clock_spares [dict create]
foreach item $spare_flops {
  lassign $item inst clock
  dict incr clock_spares $clock
  dict for {chain flops} $chains {
    if {[dict get $chain_clock $chain] ne $clock} continue
    set nearest {}
    foreach flop $flops {
      if {[$flop getPlacementStatus] eq "FIRM"} continue
      set distance [distance_to $inst $flop]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $flop]
      }
    }
    lappend pairs [list [lindex $nearest 0] [$inst getName] $chain [string map {\\ ""} [[lindex $nearest 1] getName]]]
  }
}
set clock_chains [dict create]
dict for {chain clock} $chain_clock {
  dict incr clock_chains $clock
}
dict for {chain clock} $chain_clock {
  set spares [expr {[dict exists $clock_spares $clock] ? [dict get $clock_spares $clock] : 0}]
  set share [dict get $clock_chains $clock]
  dict set room $chain [expr {($spares + $share - 1) / $share}]
}
set placed_in [dict create]
foreach pair [lsort -integer -index 0 [lsort -index 1 $pairs]] {
  lassign $pair distance name chain after
  if {[dict exists $placed_in $name] || [dict get $room $chain] == 0} continue
  dict set placed_in $name [list $chain $after]
  dict incr room $chain -1
}

# Insert each flop after its neighbour, ahead of whatever the neighbour drove on the chain
# The scan_out buffer stands in for the next flop at a chain's end.
foreach item $spare_flops {
  set inst [lindex $item 0]
  lassign [dict get $placed_in [$inst getName]] chain after
  set flops [dict get $chains $chain]
  set at [lsearch -exact $flops [dict get $cells $after]]
  if {$at == [llength $flops] - 1} {
    set next [[[[port_bit scan_out $chain] getNet] getFirstOutput] getInst]
    set next_pin [$next findITerm A]
  } else {
    set next_pin [[lindex $flops [expr {$at + 1}]] findITerm SI]
  }
  set net [$next_pin getNet]
  [$inst findITerm SI] connect $net
  $next_pin disconnect
  set out [odb::dbNet_create $block [$inst getName]_scan]
  [$inst findITerm QN] connect $out
  $next_pin connect $out
  dict set chains $chain [linsert $flops [expr {$at + 1}] $inst]
}

# Write the chains with the spare flops
set file [open $stage_dir/spare_chains.txt w]
puts $file "# Scan chain order with the spare flops, written by flow/spares.tcl"
puts $file "# chain position clock instance x_um y_um"
dict for {chain flops} $chains {
  set position 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    puts $file [format "%d %d %s %s %.3f %.3f" $chain $position [dict get $chain_clock $chain] \
      [string map {\\ ""} [$inst getName]] [um $x] [um $y]]
    incr position
  }
  puts "spares: chain $chain, [llength $flops] flops"
}
close $file

# Connect the supplies, then freeze the gates, tie cells and tie nets
global_connect
foreach inst $frozen_cells {
  $inst setDoNotTouch 1
}
foreach net $frozen_nets {
  $net setDoNotTouch 1
}
write_db $stage_dir/4_spare.odb
puts "spares: saved $stage_dir/4_spare.odb"

# Count the cells and the area
set spare_count 0
set spare_area 0
set cell_area 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  incr placed
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spares: %d cells of %d placed (%.2f%%), %.1f um2 of %.1f um2" $spare_count $placed \
  [expr {100.0 * $spare_count / $placed}] [expr {$spare_area / double($dbu) / $dbu}] [expr {$cell_area / double($dbu) / $dbu}]]
report_design_area

# Check legality
check_placement -verbose
puts "spares: done in [expr {[clock seconds] - $start}] s"
