# prec_slice synthesis

yosys -import
source [file dirname [info script]]/settings.tcl

set lanes $::env(LANES)
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
puts "synth: LANES=$lanes, results in $out_dir"

# Read cells and macros as black boxes
set cell_files {}
foreach tag $synth_flavours {
  lappend cell_files {*}[cell_libs $tag $synth_corner]
}
foreach file [concat $cell_files $macro_libs] {
  read_liberty -lib $file
}

# Elaborate the top
read_slang --threads 4 -D SYNTHESIS --ignore-assertions --top prec_slice -G LANES=$lanes {*}$::env(RTL_FILES)
hierarchy -check -top prec_slice
chformal -remove
delete t:\$print

# Run coarse synthesis with Booth multipliers
synth -flatten -top prec_slice -booth -run :fine

# Map adders to a Kogge-Stone carry tree
synth -top prec_slice -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire

# Gate enabled register groups
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_group
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate_cell

# Tie each inserted gate's test enable to scan_en
# The pass can only tie SE low, so the port is reconnected gate by gate.
yosys cd prec_slice
set gates [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"]
foreach gate $gates {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..
puts "synth: [llength $gates] clock gates with SE on scan_en"

# Map flops
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${synth_corner}_nldm_220123.lib {*}$dont_use_args
opt

# Map logic for delay with area recovery
set abc_script $out_dir/abc.script
set file [open $abc_script w]
puts $file "strash; ifraig; scorr; dc2; strash; dch -f; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c"
close $file
set abc_constr $out_dir/abc.constr
set file [open $abc_constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach file $cell_files {
  lappend liberty_args -liberty $file
}
setundef -zero
abc -script $abc_script -D $synth_period_ps -constr $abc_constr {*}$liberty_args {*}$dont_use_args

# Clean up ties and pass-through nets
# Internal buses stay whole. splitnets creates the split wires in the order of their memory addresses, which moved
# with the length of the build folder's path and renamed nets from run to run.
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$pass_buffer
opt_clean -purge
check -assert -mapped

# Write netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $out_dir/prec_slice.v
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap file $macro_libs {list -liberty $file}]]
tee -o $out_dir/synth_check.txt check
puts "synth: netlist $out_dir/prec_slice.v"
