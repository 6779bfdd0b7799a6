# prec_slice scan flop replacement

source [file dirname [info script]]/settings.tcl
set library_corner $slow_corner
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist.tcl

set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/2_floorplan.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]

# Swap every plain flop outside the synchronizers for a scan flop
# The scan flop has pins the plain one lacks, so each is rebuilt on the same nets and renamed back.
# SI stays open until the chains are stitched after placement.
set kept {}
foreach port {core_rst_n axi_rst_n} {
  foreach inst [synchronizer_flops $block $port] {
    lappend kept [$inst getName]
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFFHQN* [[$inst getMaster] getName]] || $name in $kept} continue
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[$inst getPlacementStatus] ne "NONE"} {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop"
puts "scan: [llength $kept] synchronizer flops kept: $kept"

write_db $stage_dir/3_scan.odb
puts "scan: saved $stage_dir/3_scan.odb"
