# Threshold voltage mix

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read VT_INPUT, a database or a netlist, or else the placed database of STAGE_DIR
if {[info exists ::env(VT_INPUT)]} {
  set input $::env(VT_INPUT)
} else {
  set input $::env(STAGE_DIR)/4_place.odb
}
puts "vt_mix: reading $input"
if {![file exists $input]} {
  puts "vt_mix: FAIL, $input is missing"
  exit 1
}

# Collect cell types, leaving out physical-only cells
set masters {}
if {[file extension $input] eq ".odb"} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    lappend masters [$master getName]
  }
} else {
  set file [open $input]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> name]} {
      lappend masters $name
    }
  }
  close $file
}

# Count by flavour
set counts [dict create R 0 L 0 SL 0]
foreach name $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    dict incr counts $tag
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "vt_mix: FAIL, no standard cells found"
  exit 1
}
dict for {tag count} $counts {
  puts [format "vt_mix: %-5s %7d cells  %5.1f%%" [dict get $vt_flavours $tag] $count [expr {100.0 * $count / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $vt_max_share(SL)} {
  puts [format "vt_mix: FAIL, SLVT share %.1f%% is above %.0f%%" [expr {100 * $share}] [expr {100 * $vt_max_share(SL)}]]
  exit 1
}
puts [format "vt_mix: PASS, SLVT share %.1f%% of %d cells" [expr {100 * $share}] $total]
