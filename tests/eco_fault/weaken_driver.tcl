# Weakened driver for the ECO stage's failure test

# Downsize the buffer on the widest data net of a routed database to BUFx2, leaving a slew violation that the
# shift pass of the ECO stage does not repair.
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
puts "weaken_driver: [$inst getName] ([[$inst getMaster] getName]) on [$widest getName], fanout $widest_fanout, now BUFx2_ASAP7_75t_R"
$inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
write_db $::env(FAULT_OUT)
