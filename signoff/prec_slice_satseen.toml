# prec_slice_satseen sign-off configuration
include = ["signoff/prec_slice_satseen.limits.toml", "signoff/prec_slice.power.toml"]
design = "eco/prec_slice_satseen.json"
patience = 4

# The synthesized copy of the patched design, and the beam mute's layout after the metal-only ECO
[files]
synth = "build/satseen/flow/lanes1/prec_slice.v"
odb = "build/satseen/flow/lanes1/9_satseen.odb"
gds = "build/satseen/flow/lanes1/9_satseen.gds"

# Metal-only change
# The ECO starts from the beam mute's routed database and changes wires only, so the base layers keep every cell,
# place and fill cell.
[frozen]
start = "build/mute/flow/lanes1/8_mute.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# ECO size
# The patch takes 7 spare cells and rewires one register input. It touches 16 nets: 6 start nets gain a spare input,
# the spare flop's output gains its loads, 3 tie nets lose the spares' inputs, and 6 new nets join the spare gates'
# outputs (reports/satseen_touched.txt). The router may route at most as many other nets again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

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

# Metal-only ECO faults
# Each patch changes a line of eco/sat_seen.patch (tests/faults/satseen_faults.py writes them), so make satseen-src
# rebuilds the copy with the fault in it.
[[fault]]
patch = "tests/faults/satseen_not_sticky.patch"
build = "make satseen-src"
fails = "bench:run/test=sat,satseen,seed=8"

[[fault]]
patch = "tests/faults/satseen_clear_ignored.patch"
build = "make satseen-src"
fails = "bench:run/test=sat,satseen,seed=8"

[[fault]]
patch = "tests/faults/satseen_core_reset_ignored.patch"
build = "make satseen-src"
fails = "bench:run/test=sat,satseen,seed=8"

[[fault]]
patch = "tests/faults/satseen_axi_reset_clears.patch"
build = "make satseen-src"
fails = "bench:run/test=sat,satseen,seed=8"

[[fault]]
patch = "tests/faults/satseen_one_edge_early.patch"
build = "make satseen-src"
fails = "bench:run/test=sat,satseen,seed=8"

[[fault]]
patch = "tests/faults/satseen_wrong_event.patch"
build = "make satseen-src"
fails = "bench:run/test=sat,satseen,seed=8"

[[fault]]
patch = "tests/faults/satseen_wrong_bit.patch"
build = "make satseen-src"
fails = "bench:run/test=sat,satseen,seed=8"

[[fault]]
patch = "tests/faults/metal_rev_zero.patch"
build = "make satseen-src"
fails = "bench:run/test=sat,satseen,seed=8"

# Faults in the project's own checks of the metal-only layout
# needs names the built files that make reads on its way to a check, as in the beam mute level's entries.
[[fault]]
name = "satseen_gate_foreign_input"
build = "FAULT_IN=build/satseen/flow/lanes1/9_satseen.odb FAULT_OUT=build/satseen/flow/lanes1/9_satseen.odb openroad -exit -no_init tests/faults/foreign_mute_gate.tcl"
command = "make satseen-bus-plan"
says = "prec_out_data[0] is driven by logic"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb", "build/mute/flow/lanes1/8_mute.v", "build/satseen/flow/liberty/*.lib", "build/satseen/flow/lanes1/prec_slice.v", "build/satseen/flow/lanes1/*.odb"]

# The same gate fed from a register of the output unit other than its own output register and muted_q
[[fault]]
name = "satseen_gate_unit_register"
build = "FAULT_SOURCE='u_out.mute_core_q?0?*' FAULT_IN=build/satseen/flow/lanes1/9_satseen.odb FAULT_OUT=build/satseen/flow/lanes1/9_satseen.odb openroad -exit -no_init tests/faults/foreign_mute_gate.tcl"
command = "make satseen-bus-plan"
says = "prec_out_data[0] is driven by logic"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb", "build/mute/flow/lanes1/8_mute.v", "build/satseen/flow/liberty/*.lib", "build/satseen/flow/lanes1/prec_slice.v", "build/satseen/flow/lanes1/*.odb"]

[[fault]]
name = "satseen_scan_chain_cut"
build = "python3 tests/faults/broken_scan_chain.py --netlist build/satseen/flow/lanes1/9_satseen.v --chains build/mute/flow/lanes1/scan_chains.txt"
command = "make satseen-scan-shift"
says = "scan_shift: FAIL, 1 of 8 chains broken"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb", "build/mute/flow/lanes1/8_mute.v", "build/satseen/flow/liberty/*.lib", "build/satseen/flow/lanes1/prec_slice.v", "build/satseen/flow/lanes1/*.odb", "build/satseen/flow/lanes1/9_satseen.v"]

[[fault]]
name = "satseen_return_pins_swapped"
build = "FAULT_IN=build/satseen/flow/lanes1/9_satseen.odb FAULT_OUT=build/satseen/flow/lanes1/9_satseen.odb openroad -exit -no_init tests/faults/swapped_return_pins.tcl"
command = "make satseen-pin-order"
says = "pin_order: FAIL, rtn_in[11] is out of bit order"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb", "build/mute/flow/lanes1/8_mute.v", "build/satseen/flow/liberty/*.lib", "build/satseen/flow/lanes1/prec_slice.v", "build/satseen/flow/lanes1/*.odb"]

[[fault]]
name = "satseen_ingest_buffer_no_reset"
patch = "tests/faults/ingest_buffer_no_reset.patch"
command = "make satseen-fourstate"
says = "FAIL chan_in_ready is unknown"

# The metal-only ECO's route stage routes the touched nets again before it judges the layout, about ten minutes
[[fault]]
name = "satseen_route_weak_driver"
build = "FAULT_MASTER=HB1xp67_ASAP7_75t_R FAULT_IN=build/satseen/flow/lanes1/9_1_satseen.odb FAULT_OUT=build/satseen/flow/lanes1/9_1_satseen.odb openroad -exit -no_init tests/eco_fault/weaken_driver.tcl"
command = "make satseen-eco"
says = "eco_satseen_route: FAIL"
release = true
needs = ["build/flow/liberty/*.lib", "build/flow/lanes1/prec_slice.v", "build/flow/lanes1/*.odb", "build/flow/lanes1/7_eco.v", "build/mute/flow/liberty/*.lib", "build/mute/flow/lanes1/prec_slice.v", "build/mute/flow/lanes1/*.odb", "build/mute/flow/lanes1/8_mute.v", "build/satseen/flow/liberty/*.lib", "build/satseen/flow/lanes1/prec_slice.v", "build/satseen/flow/lanes1/*.odb"]

# Hand-off views: built from the metal-only ECO's database by make handoff, committed by make handoff-views
[[rebuilt]]
committed = "views/prec_slice.lef"
built = "build/handoff/prec_slice.lef"

[[rebuilt]]
committed = "views/prec_slice_*.lib"
built = "build/handoff/prec_slice_*.lib"

[[rebuilt]]
committed = "views/prec_slice.pins"
built = "build/handoff/prec_slice.pins"
