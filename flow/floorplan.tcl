# prec_slice floorplan

source [file dirname [info script]]/settings.tcl
set library_corner $slow_corner
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist.tcl
set_thread_count $thread_count

set stage_dir $::env(STAGE_DIR)
read_verilog $stage_dir/prec_slice.v
link_design prec_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

proc to_dbu {microns} {
  global dbu grid
  return [expr {int(round($microns * $dbu / $grid)) * $grid}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Size the core from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]

# The outline is frozen with the RTL and never grows
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
set file [open $stage_dir/floorplan_sizing.txt w]
puts $file "cell_area_um2 [format %.3f $cell_area]"
puts $file "macro_area_um2 [format %.3f $macro_area]"
puts $file "core_width_um [format %.3f $core_width]"
puts $file "core_height_um [format %.3f $core_height]"
close $file

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by their wrappers
proc find_macros {master_name scope count} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "$scope.*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "floorplan: expected $count $master_name under $scope, found [llength $names]"
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

set stream_buffers [find_macros fakeregfile_64x64 u_sbuf 8]
set banks [find_macros fakeregfile_128x64 u_bank 8]
set ingest_rams [find_macros fakeram_256x64 u_ingest 2]

# Place a macro by the lower-left corner of its outline, in core coordinates
proc place_macro {inst x y orient} {
  global core_margin
  $inst setOrient $orient
  $inst setLocation [to_dbu [expr {$core_margin + $x}]] [to_dbu [expr {$core_margin + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s at (%.3f, %.3f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place the stream buffers in two columns facing a shared channel
# The west column is split in two pairs, flush with the south and north edges, so sym_in enters between them.
lassign [macro_size [lindex $stream_buffers 0]] stream_width stream_height
if {$core_height < 4 * $stream_height + 12.0} {
  error "floorplan: core height $core_height um leaves no room between the stream buffer pairs"
}
set stream_east_x [snap [expr {$stream_zone_width - $stream_width}] $site_width]
# Keep every macro's M4 pins on the M4 tracks. A 28 um macro cannot be on the track grid and flush with the
# north edge at once, so the north pair sits up to one track below it.
proc on_track {y direction} {
  global core_margin m4_pitch
  set tracks [expr {($core_margin + $y) / $m4_pitch}]
  set tracks [expr {$direction eq "up" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [expr {$tracks * $m4_pitch - $core_margin}]
}
set stream_north [on_track [expr {$core_height - $stream_height}] down]
set stream_rows [list 0.0 [on_track $stream_height up] [on_track [expr {$stream_north - $stream_height}] down] $stream_north]
foreach inst [lrange $stream_buffers 0 3] y $stream_rows {
  place_macro $inst 0.0 $y MY
}
foreach inst [lrange $stream_buffers 4 7] y $stream_rows {
  place_macro $inst $stream_east_x $y R0
}

# Place the banks as four role columns, set A over set B, facing west
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set corridor_east [expr {[lindex $corridor 1] - $core_margin}]
set bank_channel [expr {($core_width - $corridor_east - 4 * $bank_width) / 4.0}]
if {$bank_channel < 10.0} {
  error "floorplan: bank channels of $bank_channel um are too narrow"
}
for {set role 0} {$role < 4} {incr role} {
  if {$role == 3} {
    set x [expr {$core_width - $bank_width}]
  } else {
    set x [snap [expr {$corridor_east + ($role + 1) * $bank_channel + $role * $bank_width}] $site_width]
  }
  place_macro [lindex $banks [expr {4 + $role}]] $x 0.0 R0
  place_macro [lindex $banks $role] $x $bank_height R0
}

# Place the ingest pair mirrored about the channel under chan_in
lassign [macro_size [lindex $ingest_rams 0]] ingest_width ingest_height
set ingest_x [snap [expr {$corridor_east + 2 * $macro_halo}] $site_width]
set ingest_y [expr {$core_height - $ingest_height}]
place_macro [lindex $ingest_rams 0] $ingest_x $ingest_y MY
set ingest_east_x [snap [expr {$ingest_x + $ingest_width + $ingest_channel}] $site_width]
place_macro [lindex $ingest_rams 1] $ingest_east_x $ingest_y R0
set chan_in_center [expr {$core_margin + $ingest_x + $ingest_width + $ingest_channel / 2.0}]

# Size the two return-link stations
# Each bit gets a slot for its scan flop and the inverter behind it, and station 1 also for its port buffer.
# Two slots a row are left for tap cells.
set site_dbu [to_dbu $site_width]
set row_dbu [to_dbu $row_height]
set origin_x [to_dbu $core_margin]
set origin_y [to_dbu $core_margin]
set corridor_x1 [expr {$origin_x + int(ceil(double([to_dbu [lindex $corridor 0]] - $origin_x) / $site_dbu)) * $site_dbu}]
set corridor_x2 [expr {$origin_x + int(floor(double([to_dbu [lindex $corridor 1]] - $origin_x) / $site_dbu)) * $site_dbu}]
set flop_width [[[ord::get_db] findMaster $scan_flop] getWidth]
set buffer_width 0
foreach master [concat [list [lindex $pass_buffer 0]] $station_input_delay] {
  incr buffer_width [[[ord::get_db] findMaster $master] getWidth]
}
set station_inverter [[ord::get_db] findMaster $station_inverter_cell]
set stations {}
foreach port {rtn_in rtn_out} fraction {0.75 0.25} lead [list $buffer_width 0] {
  set slot_width [expr {$lead + $flop_width + [$station_inverter getWidth]}]
  set per_row [expr {($corridor_x2 - $corridor_x1) / $slot_width - 2}]
  set rows [expr {int(ceil(320.0 / $per_row))}]
  set first_row [expr {round($fraction * $core_height / $row_height - $rows / 2.0)}]
  lappend stations [list $port $lead $slot_width $first_row $rows]
}

# Cut the corridor out of the rows, except where the stations sit
set station_rows {}
foreach station $stations {
  lassign $station port lead slot_width first_row rows
  for {set row $first_row} {$row < $first_row + $rows} {incr row} {
    lappend station_rows [expr {$origin_y + $row * $row_dbu}]
  }
}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set x_end [expr {$x + [$row getSiteCount] * $site_dbu}]
  if {$y in $station_rows || $x_end <= $corridor_x1 || $x >= $corridor_x2} continue
  set name [$row getName]
  set orient [$row getOrient]
  set site_master [$row getSite]
  odb::dbRow_destroy $row
  if {$x < $corridor_x1} {
    odb::dbRow_create $block ${name}_west $site_master $x $y $orient HORIZONTAL [expr {($corridor_x1 - $x) / $site_dbu}] $site_dbu
  }
  if {$x_end > $corridor_x2} {
    odb::dbRow_create $block ${name}_east $site_master $corridor_x2 $y $orient HORIZONTAL [expr {($x_end - $corridor_x2) / $site_dbu}] $site_dbu
  }
}

# Tap cells, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep logic off the macro pin edges
# Soft blockages hold back global placement only, so hold buffers can be legalized here later.
set macros [concat $stream_buffers $banks $ingest_rams]
foreach inst $macros {
  set box [$inst getBBox]
  set edge [to_dbu [expr {$macro_halo + $pin_edge_keepout}]]
  set halo [to_dbu $macro_halo]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $edge}]
  } else {
    set x1 [expr {[$box xMin] - $edge}]
    set x2 [expr {[$box xMin] - $halo}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Place the stations in bit order under their pins, skipping the tap cells
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    if {[$box xMax] > $corridor_x1 && [$box xMin] < $corridor_x2} {
      lappend fixed_cells [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
}

proc row_slots {row_y slot_width} {
  global fixed_cells corridor_x1 corridor_x2 site_dbu origin_x
  set x $corridor_x1
  set slots {}
  while {$x + $slot_width <= $corridor_x2} {
    set clash 0
    foreach cell $fixed_cells {
      lassign $cell y x1 x2
      if {$y == $row_y && $x1 < $x + $slot_width && $x2 > $x} {
        set clash $x2
      }
    }
    if {$clash} {
      set x [expr {$origin_x + int(ceil(double($clash - $origin_x) / $site_dbu)) * $site_dbu}]
      continue
    }
    lappend slots $x
    set x [expr {$x + $slot_width}]
  }
  return $slots
}

# Size each station's output inverter for the corridor wire
proc station_cells {flop} {
  global station_inverter
  set cells [list $flop]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      $inst swapMaster $station_inverter
      lappend cells $inst
    }
  }
  if {[llength $cells] != 2} {
    error "floorplan: [$flop getName] drives no single inverter"
  }
  return $cells
}

# Buffer a return-link input at its station
# Placement leaves the frozen stations alone, so the port buffer is added here.
# Station 1's clock arrives well after the mean arrival that the port budget counts from, so delay cells follow
# the buffer to meet hold with the minimum input delay of 0.
proc port_buffer {bterm} {
  global block pass_buffer station_input_delay
  set name [string map {\\ "" [ _ ] ""} [$bterm getName]]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set cells {}
  set driven $port_net
  foreach master [concat [list [lindex $pass_buffer 0]] $station_input_delay] {
    set suffix [expr {[llength $cells] ? "delay[llength $cells]" : "buffer"}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${suffix}]
    set net [odb::dbNet_create $block ${name}_${suffix}_out]
    [$inst findITerm [lindex $pass_buffer 1]] connect $driven
    [$inst findITerm [lindex $pass_buffer 2]] connect $net
    lappend cells $inst
    set driven $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  return $cells
}

set rows_by_y [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows_by_y $y [$row getOrient]
}

set used [dict create]
foreach station $stations {
  lassign $station port lead slot_width first_row rows
  set slot_grid {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$origin_y + ($first_row + $row) * $row_dbu}]
    lappend slot_grid [list $y [row_slots $y $slot_width]]
  }
  for {set bit 0} {$bit < 320} {incr bit} {
    lassign [lindex $slot_grid [expr {$bit % $rows}]] y slots
    set x [lindex $slots [expr {$bit / $rows}]]
    if {$x eq ""} {
      error "floorplan: no slot left for $port bit $bit"
    }
    dict lappend used $y [list $x [expr {$x + $slot_width}]]
    set bterm [port_bit $port $bit]
    set cells [station_cells [station_flop $bterm]]
    if {$lead} {
      set cells [concat [port_buffer $bterm] $cells]
    }
    foreach inst $cells {
      $inst setOrient [dict get $rows_by_y $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + ([is_flop $inst] ? $flop_width : [[$inst getMaster] getWidth])}]
    }
  }
  set low [expr {$first_row * $row_height + $core_margin}]
  puts [format "floorplan: %s station in %d rows at y %.2f to %.2f um" $port $rows $low [expr {$low + $rows * $row_height}]]
}

# Block the rest of the corridor
# The station rows are blocked only between their slots, so no placed cell sits under a blockage.
set low $origin_y
foreach y [lsort -integer $station_rows] {
  if {$y > $low} {
    odb::dbBlockage_create $block $corridor_x1 $low $corridor_x2 $y
  }
  set spans [lsort -integer -index 0 [concat [dict get $used $y] \
    [lmap cell $fixed_cells {expr {[lindex $cell 0] == $y ? [lrange $cell 1 2] : [continue]}}]]]
  set x $corridor_x1
  foreach span $spans {
    lassign $span x1 x2
    if {$x1 > $x} {
      odb::dbBlockage_create $block $x $y $x1 [expr {$y + $row_dbu}]
    }
    set x [expr {max($x, $x2)}]
  }
  if {$x < $corridor_x2} {
    odb::dbBlockage_create $block $x $y $corridor_x2 [expr {$y + $row_dbu}]
  }
  set low [expr {$y + $row_dbu}]
}
odb::dbBlockage_create $block $corridor_x1 $low $corridor_x2 [to_dbu [expr {$core_margin + $core_height}]]

# Pins
proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_pins_along {names side layer center} {
  global die_width die_height pin_pitch
  set count [llength $names]
  set start [expr {$center - ($count - 1) * $pin_pitch / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $pin_pitch}]
    switch $side {
      north { set location [list [track $position 0.012 0.048] $die_height]; set size {0.024 0.4} }
      south { set location [list [track $position 0.012 0.048] 0]; set size {0.024 0.4} }
      west { set location [list 0 [track $position 0.012 0.048]]; set size {0.4 0.024} }
      east { set location [list $die_width [track $position 0.012 0.048]]; set size {0.4 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Return link in matching bit order on both edges, alternating M5 and M7
set rtn_start [expr {([lindex $corridor 0] + [lindex $corridor 1]) / 2.0 - 160 * $pin_pitch / 2.0}]
set rtn_m5_x [track $rtn_start 0.012 0.048]
set rtn_m7_x [track [expr {$rtn_m5_x + 0.1}] 0.016 0.064]
for {set bit 0} {$bit < 320} {incr bit} {
  set pair [expr {$bit / 2}]
  if {$bit % 2 == 0} {
    set layer M5
    set x [expr {$rtn_m5_x + $pair * $pin_pitch}]
    set size {0.024 0.4}
  } else {
    set layer M7
    set x [expr {$rtn_m7_x + $pair * $pin_pitch}]
    set size {0.032 0.4}
  }
  place_pin -pin_name "rtn_in\[$bit\]" -layer $layer -location [list $x $die_height] -pin_size $size -force_to_die_boundary
  place_pin -pin_name "rtn_out\[$bit\]" -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
}
puts [format "floorplan: rtn window x %.3f to %.3f um" $rtn_m5_x [expr {$rtn_m7_x + 159 * $pin_pitch}]]

# Clocks and resets on the north edge, over the stream buffer channel
set pin_x [expr {$stream_zone_width / 2.0}]
foreach name {core_clk core_rst_n axi_clk axi_rst_n} {
  place_pin -pin_name $name -layer M5 -location [list [track $pin_x 0.012 0.048] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
  set pin_x [expr {$pin_x + 1.92}]
}

# Interfaces
place_pins_along [port_names sym_in_*] west M4 [expr {$die_height / 2.0}]
place_pins_along [port_names prec_out_*] east M4 [expr {$core_margin + $bank_zone_height + 6.0}]
place_pins_along [port_names chan_in_*] north M5 $chan_in_center
set axi_center [expr {($core_margin + $ingest_east_x + $ingest_width + $die_width) / 2.0}]
place_pins_along [port_names s_axi_*] north M5 $axi_center
place_pins_along [concat scan_en [port_names scan_in*] [port_names scan_out*]] south M5 [expr {[lindex $corridor 0] / 2.0}]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# Power grid
source [file dirname [info script]]/pdn.tcl

# Save
write_db $stage_dir/2_floorplan.odb
puts "floorplan: saved $stage_dir/2_floorplan.odb"
