# prec_slice_mute sign-off configuration
include = ["signoff/prec_slice_mute.limits.toml", "signoff/prec_slice.power.toml", "signoff/prec_slice_mute.frozen.toml"]
design = "eco/prec_slice_mute.json"
patience = 4

# The synthesized copy of the patched design, and the released layout after the ECO
[files]
synth = "build/mute/flow/lanes1/prec_slice.v"
odb = "build/mute/flow/lanes1/8_mute.odb"
gds = "build/mute/flow/lanes1/8_mute.gds"

# ECO size
# The synthesized copy has 52,204 cells against 51,414 for the frozen design, so the patch is estimated at
# 790 cells, and the ECO may add at most twice that. 1,200 nets are 2% of the released layout's 59,986.
# nets_rerouted also counts the new cells' own nets, one for each added cell, so the start nets that the ECO
# routes again or removes are nets_rerouted - cells_added.
[[goal]]
figure = "cells_added"
max = 1580

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "start_nets_rerouted"
value = "nets_rerouted - cells_added"
max = 1200

# Rate of every run that measures it
# The specification's rate holds with any mask set, and the mute run measures it with beams 0, 2, 5 and 7 muted.
[[goal]]
figure = "bench_min_beam_symbols_per_kcycle"
min = 500

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized on assertion and release by rst_sync"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Scan ports in functional mode
# The limits give these ports no budget in func, where they carry no data; this
# entry holds them to the precoded output's budget so that every endpoint is timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AXI bits that the register map never uses
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "responses are only OKAY or SLVERR, and no register has a 1 in these read data bits (ID 0x50524543 is the only register above bit 16)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "addresses are word aligned with bits 1:0 ignored, and no writable register has a field above bit 16"

# Beam mute faults
# Each patch changes a line of eco/beam_mute.patch, so make mute-src rebuilds the copy with the fault in it.
[[fault]]
patch = "tests/faults/mute_one_edge_late.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

[[fault]]
patch = "tests/faults/mute_one_edge_early.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

[[fault]]
patch = "tests/faults/sat_count_muted.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

[[fault]]
patch = "tests/faults/axi_reset_keeps_mask.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

[[fault]]
patch = "tests/faults/core_reset_clears_mask.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

[[fault]]
patch = "tests/faults/mute_neighbour_beam.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

[[fault]]
patch = "tests/faults/waiting_output_changes.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

[[fault]]
patch = "tests/faults/muted_sat_kept.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

[[fault]]
patch = "tests/faults/mute_strobe_ignored.patch"
build = "make mute-src"
fails = "bench:run/test=mute,seed=13"

# Faults in the project's own checks of the ECO layout
# needs names the built files that make reads on its way to a check. A copy of a build over 3 GB then still finds
# every flow and ECO stage up to date, and make runs the check alone.
[[fault]]
name = "mute_gate_foreign_input"
build = "FAULT_IN=build/mute/flow/lanes1/8_mute.odb FAULT_OUT=build/mute/flow/lanes1/8_mute.odb openroad -exit -no_init tests/faults/foreign_mute_gate.tcl"
command = "make mute-bus-plan"
says = "prec_out_data[0] is driven by logic"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb"]

# The same gate fed from a register of the output unit other than its own output register and muted_q
[[fault]]
name = "mute_gate_unit_register"
build = "FAULT_SOURCE='u_out.mute_core_q?0?*' FAULT_IN=build/mute/flow/lanes1/8_mute.odb FAULT_OUT=build/mute/flow/lanes1/8_mute.odb openroad -exit -no_init tests/faults/foreign_mute_gate.tcl"
command = "make mute-bus-plan"
says = "prec_out_data[0] is driven by logic"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb"]

[[fault]]
name = "mute_scan_chain_cut"
build = "python3 tests/faults/broken_scan_chain.py --netlist build/mute/flow/lanes1/8_mute.v --chains build/mute/flow/lanes1/scan_chains.txt"
command = "make mute-scan-shift"
says = "scan_shift: FAIL, 1 of 8 chains broken"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb", "build/mute/flow/lanes1/8_mute.v"]

[[fault]]
name = "mute_return_pins_swapped"
build = "FAULT_IN=build/mute/flow/lanes1/8_mute.odb FAULT_OUT=build/mute/flow/lanes1/8_mute.odb openroad -exit -no_init tests/faults/swapped_return_pins.tcl"
command = "make mute-pin-order"
says = "pin_order: FAIL, rtn_in[11] is out of bit order"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb"]

[[fault]]
name = "mute_ingest_buffer_no_reset"
patch = "tests/faults/ingest_buffer_no_reset.patch"
command = "make mute-fourstate"
says = "FAIL chan_in_ready is unknown"

# The ECO's route stage routes the placed ECO again before it judges it, about 20 minutes on four cores
[[fault]]
name = "mute_route_weak_driver"
build = "FAULT_IN=build/mute/flow/lanes1/8_1_mute.odb FAULT_OUT=build/mute/flow/lanes1/8_1_mute.odb openroad -exit -no_init tests/eco_fault/weaken_driver.tcl"
command = "make mute-eco"
says = "eco_mute_route: FAIL"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb"]
