# prec_slice scan stitching

# Sourced by the place stage once cells have locations, with the block, the netlist helpers and stage_dir loaded.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set band_height 2.16

# Find the clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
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

# Sort flops into a serpentine over bands of rows
proc serpentine {insts} {
  global band_height dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 3}]
}

# Collect scan flops by clock
# The synchronizer stages stay plain flops, so they can never start or end a chain.
set domains [dict create core_clk {} axi_clk {}]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend domains $port $inst
}
if {[llength $unclocked]} {
  error "stitch: [llength $unclocked] scan flops on no known clock, first [lindex $unclocked 0]"
}
set synchronizers {}
foreach port {core_rst_n axi_rst_n} {
  lappend synchronizers {*}[synchronizer_flops $block $port]
}
foreach inst $synchronizers {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    error "stitch: synchronizer stage [$inst getName] is a scan flop"
  }
}

# Cut the core_clk serpentine into equal chains, and give axi_clk the last one
set core_order [serpentine [dict get $domains core_clk]]
set total [llength $core_order]
# A chain never ends on a return-link station flop, whose output net is frozen and could not be buffered out
# to the scan_out pin, so a cut that lands in a station moves on to the next free flop.
set chains {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  while {$chain < $core_chains - 1 && [[lindex $core_order $last] getPlacementStatus] eq "FIRM"} {
    incr last
  }
  lappend chains [lrange $core_order $first $last]
  set first [expr {$last + 1}]
}
lappend chains [serpentine [dict get $domains axi_clk]]

# Connect a pin to a net, past the freeze on the return-link stations
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set frozen [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_frozen [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_frozen
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $frozen 0]
  $net setDoNotTouch [lindex $frozen 1]
}

# Connect each chain from scan_in through QN to SI, then QN to the buffer that drives scan_out
# SDFHx1 has only QN, so every stage inverts and the data at scan_out alternates with the chain length.
set order_file [open $stage_dir/scan_chains.txt w]
puts $order_file "# Scan chain order by placement, written by flow/stitch.tcl"
puts $order_file "# chain position clock instance x_um y_um"
set chain 0
foreach flops $chains {
  set clock [expr {$chain < $core_chains ? "core_clk" : "axi_clk"}]
  set scan_in [port_bit scan_in $chain]
  set scan_out [port_bit scan_out $chain]
  set net [$scan_in getNet]
  set position 0
  set length 0
  foreach inst $flops {
    connect_pin [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    if {$position} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [list $x $y] last_x last_y
    puts $order_file [format "%d %d %s %s %.3f %.3f" $chain $position $clock [string map {\\ ""} [$inst getName]] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr position
  }

  # Move the scan_out buffer off its tie onto the last QN
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  connect_pin $input $net

  # Remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "stitch: chain %d on %s, %d flops, %.0f um from flop to flop, %s to %s" $chain $clock [llength $flops] \
    [expr {$length / double($dbu)}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $order_file
puts "stitch: chain order in $stage_dir/scan_chains.txt"
