# prec_slice scan shift mode

# Tester clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift enabled
# Every scan flop takes SI, and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# Resets held inactive
# The tester holds core_rst_n high during shift, so the synchronizers stay out of reset.
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds axi_rst_n high during shift, so the synchronizers stay out of reset.
set_case_analysis 1 [get_ports axi_rst_n]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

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

# Scan chains, chain 7 on axi_clk
set_port_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $core_arrival 2000
set_port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} $core_arrival 2000
set_port_budget {scan_in[7] scan_out[7]} $axi_arrival 2000

# Functional ports
set_port_budget {sym_in_* prec_out_* chan_in_* rtn_*} $core_arrival 2000
set_port_budget s_axi_* $axi_arrival 2000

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
