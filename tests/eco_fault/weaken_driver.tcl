# Weakened driver for the ECO stage's failure test

# Downsize the buffer on the widest data net of a routed database to BUFx2, or to FAULT_MASTER where it is set,
# leaving a slew violation that the shift pass of the ECO stage does not repair. In the metal-only layout that
# net has a fanout of 67 within 28 um, and BUFx2 there stays within the slew limit, so that level's fault
# takes HB1xp67, the weakest buffer of the library.
set master BUFx2_ASAP7_75t_R
if {[info exists ::env(FAULT_MASTER)]} {
  set master $::env(FAULT_MASTER)
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set widest ""
set widest_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in {scan_en}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set fanout [expr {[llength [$net getITerms]] - 1}]
  if {$fanout > $widest_fanout} {
    set widest $net
    set widest_fanout $fanout
  }
}
set inst [[$widest getFirstOutput] getInst]
puts "weaken_driver: [$inst getName] ([[$inst getMaster] getName]) on [$widest getName], fanout $widest_fanout, now $master"
$inst swapMaster [[ord::get_db] findMaster $master]
write_db $::env(FAULT_OUT)
