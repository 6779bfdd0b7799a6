# prec_slice scan enable tree

# Sourced by the clock tree stage once the gates are cloned and placed, with its procedures loaded.

# Find the scan enable loads behind the port and the buffers that placement put on the way
proc enable_fanout {net} {
  global enable_iterms enable_buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      lappend enable_buffers $inst
      enable_fanout [[$inst getFirstOutput] getNet]
    } elseif {[regexp {^(SDF|ICG)} $cell] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend enable_iterms $iterm
    } else {
      error "scan_enable: [$inst getName] ($cell) on the scan enable net is neither a buffer nor an SE pin"
    }
  }
}
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_iterms {}
set enable_buffers {}
enable_fanout $enable_port_net
puts "scan_enable: [llength $enable_iterms] SE pins behind [llength $enable_buffers] buffers from placement"

# Remove the old buffers and their nets
foreach inst $enable_buffers {
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}

# Keep drivers out of the return-link corridor
# A driver of loads on both sides of the corridor sits at its nearer edge.
lassign $corridor corridor_x1 corridor_x2
proc outside_corridor {at} {
  global corridor_x1 corridor_x2
  lassign $at x y
  if {$x > $corridor_x1 - 1.0 && $x < $corridor_x2 + 1.0} {
    set x [expr {$x - $corridor_x1 < $corridor_x2 - $x ? $corridor_x1 - 1.0 : $corridor_x2 + 1.0}]
  }
  return [list $x $y]
}

# Drive groups of loads from new enable buffers at their centroids
proc enable_level {loads size span level} {
  global scan_enable_buffer
  set inputs {}
  foreach group [bisect $loads $size $span] {
    set cell [new_buffer $scan_enable_buffer scan_enable_$level]
    lappend inputs [drive $group $cell [$cell getName] [outside_corridor [centroid $group]] SIGNAL $scan_enable_buffer]
  }
  return $inputs
}

# Sort the SE pins into station rows and the rest
set station_rows [dict create]
set loads {}
foreach iterm $enable_iterms {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x > $corridor_x1 && $x < $corridor_x2} {
    dict lappend station_rows [format %.3f $y] [list $x $y $iterm]
  } else {
    lappend loads [list $x $y $iterm]
  }
}

# Build leaves, with one for each station row, driven from the corridor's west edge
# The corridor is blocked on M3 outside the station rows, so a net can reach a station flop only along its row.
set leaves [enable_level $loads $scan_enable_leaf_size $scan_enable_leaf_span leaf]
dict for {y row} $station_rows {
  set cell [new_buffer $scan_enable_buffer scan_enable_row]
  lappend leaves [drive $row $cell [$cell getName] [list [expr {$corridor_x1 - 1.0}] $y] SIGNAL $scan_enable_buffer]
}

# Build branches and groups, then a root at the port
set branches [enable_level $leaves $scan_enable_branch_size $scan_enable_branch_span branch]
set groups [enable_level $branches $scan_enable_group_size $scan_enable_group_span group]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_at [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMax] / double($dbu) + 3.0}]]
set root [odb::dbInst_create $block [master $scan_enable_buffer] scan_enable_root]
lassign [drive $groups $root scan_enable_root $root_at SIGNAL $scan_enable_buffer] root_x root_y root_input
$root_input connect $enable_port_net
puts [format "scan_enable: %d leaves, %d of them on station rows, %d branches, %d groups under one root" \
  [llength $leaves] [dict size $station_rows] [llength $branches] [llength $groups]]

# Size every enable buffer for the slew target, from the root down
# Case analysis holds scan_en in both modes, so it is lifted while the tree is timed.
proc enable_cells_below {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match scan_enable_* [$inst getName]]} {
      lappend cells $inst {*}[enable_cells_below [[$inst getFirstOutput] getNet]]
    }
  }
  return $cells
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set enable_cells [enable_cells_below $enable_port_net]
set worst_enable_slew 0.0
foreach inst $enable_cells {
  foreach cell $scan_enable_sizes {
    swap $inst [master $cell]
    set slew [worst_load_slew $inst]
    if {$slew <= $scan_enable_slew_target} break
  }
  set worst_enable_slew [expr {max($worst_enable_slew, $slew)}]
}
set_case_analysis 0 [get_ports scan_en]
puts [format "scan_enable: %d buffers and repeaters, worst slew %.1f ps at the slow corner on placement estimates" \
  [llength $enable_cells] $worst_enable_slew]
