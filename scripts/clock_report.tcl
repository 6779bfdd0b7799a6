# Clock skew and insertion report

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

# Read CLOCK_DB, or else the final database of STAGE_DIR, with its extracted wires
set stage_dir $::env(STAGE_DIR)
set input [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$stage_dir/6_final.odb"}]
set spef [file rootname $input].spef
puts "clock_report: reading $input"
foreach file [list $input $spef $::env(FUNC_SDC)] {
  if {![file exists $file]} {
    puts "clock_report: FAIL, $file is missing"
    exit 1
  }
}
read_db $input
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Limits, in ps, each checked only when it is given
set limits [dict create]
foreach {name variable} {skew CLOCK_MAX_SKEW_PS insertion CLOCK_MAX_INSERTION_PS balance CLOCK_MAX_BALANCE_PS} {
  if {[info exists ::env($variable)]} {
    dict set limits $name $::env($variable)
    puts "clock_report: limit on $name $::env($variable) ps"
  }
}

set misses 0
proc judge {name value text} {
  global limits misses
  if {[dict exists $limits $name] && $value > [dict get $limits $name]} {
    puts "  MISS  $text, limit [dict get $limits $name] ps"
    incr misses
  } else {
    puts "  ok    $text"
  }
}

# Latency and skew of each clock at each corner, from the rising edge at the clock pins
foreach corner {slow fast} {
  utl::redirectStringBegin
  report_clock_latency -scenes $corner -digits 1
  set text [utl::redirectStringEnd]
  set middle [dict create]
  foreach block [lrange [split [regsub -all {\nClock } "\n$text" "\x01"] "\x01"] 1 end] {
    set clock [lindex [split $block "\n"] 0]
    set rise [lindex [regexp -inline {rise -> rise(.*?)(fall -> fall|$)} $block] 1]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $rise -> low high]} {
      puts "clock_report: FAIL, no latency for $clock at $corner"
      exit 1
    }
    regexp -line {^\s*(-?[\d.]+)\s+skew} $rise -> skew
    dict set middle $clock [expr {($low + $high) / 2.0}]
    puts [format "clock_report: %-8s %-4s insertion %6.1f to %6.1f ps, skew %5.1f ps" $clock $corner $low $high $skew]
    judge skew $skew [format "%s %s skew %.1f ps" $clock $corner $skew]
    judge insertion $high [format "%s %s insertion %.1f ps" $clock $corner $high]
  }
  if {[dict exists $middle core_clk] && [dict exists $middle axi_clk]} {
    set balance [expr {abs([dict get $middle core_clk] - [dict get $middle axi_clk])}]
    judge balance $balance [format "axi_clk against core_clk at %s, mid-insertion apart by %.1f ps" $corner $balance]
  }

  # Path-based skew, as the timer sees it
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# Clock-pin slew, only when the constraints limit it on the clock paths
set file [open $::env(FUNC_SDC)]
set sdc [read $file]
close $file
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc]} {
  foreach corner {slow fast} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scenes $corner
    set text [utl::redirectStringEnd]
    set violations [regexp -all -line {VIOLATED} $text]
    puts "clock_report: $corner clock-pin slew, $violations pins over the limit"
    if {$violations} {
      puts $text
      incr misses
    }
  }
} else {
  puts "clock_report: clock-pin slew not limited by the constraints, not checked"
}

if {$misses} {
  puts "clock_report: FAIL, $misses misses"
  exit 1
}
puts "clock_report: PASS"
