# prec_slice functional mode

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
# The divider sits outside the block, so axi_clk is generated on its own port.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Integration window between the clocks
# axi_clk reaches its port 0 to 50 ps after its core_clk edge. The window is added to the uncertainty of the
# side that it hurts, because a source latency on a generated clock would replace the propagated one.
set_clock_uncertainty -setup 30 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 58 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 80 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 8 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off
# Functional mode runs with scan_en low, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {sym_in_* prec_out_* chan_in_* s_axi_* rtn_*} -filter "direction == input"]
set_load 4 [get_ports *]
set_load 12 [get_ports prec_out_*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

proc set_port_budget {ports clock_args max_ps} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$clock_args -max $max_ps $inputs
    set_input_delay {*}$clock_args -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_args -max $max_ps $outputs
    set_output_delay {*}$clock_args -min 0 $outputs
  }
}

set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

# Symbol input
set_port_budget sym_in_* $core_arrival 400

# Precoded output
set_port_budget prec_out_* $core_arrival 500

# Channel stream
set_port_budget chan_in_* $core_arrival 550

# Return link
set_port_budget rtn_* $core_arrival 450

# AXI4-Lite slave
set_port_budget s_axi_* $axi_arrival 900

# Scan ports
# Idle in this mode, but each still starts or ends a timed path, so they get the precoded output's budget.
set_port_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $core_arrival 500
set_port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} $core_arrival 500
set_port_budget {scan_in[7] scan_out[7]} $axi_arrival 500

# Reset inputs
# core_rst_n is asynchronous and feeds only its synchronizer. Bound the path to the first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_rst.*/D]
# core_rst_n may change at any phase of core_clk, so the first stage has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_rst.*/D]
# axi_rst_n is asynchronous and feeds only its synchronizer. Bound the path to the first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports axi_rst_n] -to [get_pins u_axi_rst.*/D]
# axi_rst_n may change at any phase of axi_clk, so the first stage has no hold requirement.
set_false_path -hold -from [get_ports axi_rst_n] -to [get_pins u_axi_rst.*/D]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros with a typical view only
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
