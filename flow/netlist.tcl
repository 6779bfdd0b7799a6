# Netlist queries shared by the flow and its checks

proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

# Follow a net through inverters and buffers to the flops that it feeds
proc flops_fed_by {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth < 3 && [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[flops_fed_by [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# The four stages of the reset synchronizer behind a reset port
proc synchronizer_flops {block port} {
  set stages {}
  set net [[$block findBTerm $port] getNet]
  for {set stage 0} {$stage < 4} {incr stage} {
    set next [flops_fed_by $net]
    if {[llength $next] != 1} {
      error "$port: stage [expr {$stage + 1}] of its synchronizer feeds [llength $next] flops"
    }
    set flop [lindex $next 0]
    lappend stages $flop
    set output [expr {[$flop findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set net [[$flop findITerm $output] getNet]
  }
  return $stages
}

# The return-link station flop on one bit of rtn_in or rtn_out
proc station_flop {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[is_flop $inst]} { return $inst }
        set next [[$inst findITerm Y] getNet]
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_flop $inst]} { return $inst }
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no station flop on [$bterm getName]"
}

# Find one bit of a port bus, whether the netlist keeps the bus or splits it into escaped names
proc port_bit {name bit} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$name\[$bit\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "$name\\\[$bit\\\]"]
  }
  return $bterm
}

# Freeze the port nets into the frozen return-link stations
# Repair would buffer a port net ahead of its frozen port buffer, and the resizer stops on that.
proc freeze_station_port_nets {block} {
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# Filler cells of every threshold voltage, for the implant rows
proc filler_masters {} {
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^FILLER\w*_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  return $fillers
}
