# prec_slice flow settings

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_names {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# Threshold voltage flavours (tag in the cell name, tag in the file name)
set vt_flavours {R RVT L LVT SL SLVT}
set vt_max_share(SL) 0.25

# Standard cell files of one flavour at one corner (SS, TT, FF)
proc cell_libs {tag corner} {
  global lib_dir vt_flavours
  set flavour [dict get $vt_flavours $tag]
  set files {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
  lappend files [seq_lib $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  return $files
}

# Sequential cells from the run-time copy in LIBERTY_DIR, where make writes one
# The kit's clock gates carry a when condition on their clock arc, so OpenSTA passes no clock edge once SE is held
# at 1, as in shift mode, and the gated registers go untimed. The copies drop that condition.
proc seq_lib {file} {
  if {![info exists ::env(LIBERTY_DIR)]} {
    return $file
  }
  set copy $::env(LIBERTY_DIR)/[file tail $file]
  if {![file exists $copy]} {
    error "settings: $copy is missing"
  }
  return $copy
}

proc cell_lef {tag} {
  global platform
  return $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Synthesis
set synth_corner SS
set synth_flavours {R L}
set synth_period_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* *DC_ASAP7*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_group 4
set tie_lo {TIELOx1_ASAP7_75t_R L}
set tie_hi {TIEHIx1_ASAP7_75t_R H}
set pass_buffer {BUFx2_ASAP7_75t_R A Y}

# Floorplan
set target_utilization 0.46
# Core outline at RTL freeze, from 46% utilization of the frozen netlist
set frozen_core {197.694 131.760}
set aspect_ratio 1.5
# Core edges on both the row grid (0.27 um) and the M4 track grid (0.048 um)
set core_margin 2.16
set m4_pitch 0.048
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set macro_halo 0.54
set pin_edge_keepout 2.7
set stream_zone_width 50.0
set corridor {55.0 90.0}
set bank_zone_height 80.0
set ingest_channel 16.0
set station_inverter_cell INVx3_ASAP7_75t_R
set station_input_delay {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Bump lattice in die coordinates, a pad column and a pad row every 40 um for each rail
set bump_pitch 40.0
set bump_size 16.0
set bump_origins {VDD {27.16 20.0} VSS {7.16 0.0}}

# Pins
set pin_pitch 0.192
set rtn_layers {M5 M7}

# Routing and supply layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_only_layers {M8 M9}

# Bus layers
set corridor_blocked_layers {M3}
# Two rows clear of the station rows and the corridor's edges, so the rails' via stacks and the next cells keep their M3
set corridor_block_margin 0.54

# Scan
set scan_flop SDFHx1_ASAP7_75t_R

# Placement
set thread_count 4
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *DC_ASAP7*}
set slow_corner SS

# Spare cells
# Islands on a 19 um grid over the free rows, plus one beside the read data register and one beside the output
# merge. Inputs of OR-type gates are tied high and the rest low, so that both tie cells carry loads.
set spare_pitch 19.0
set spare_corridor_margin 2.0
set spare_search_rows 40
set spare_regs_anchor {s_axi_rdata*}
set spare_merge_anchor {u_out.*}
set spare_flops_per_island 2
set spare_axi_flops 4
set spare_gates {
  NAND2x1_ASAP7_75t_R L NAND2x1_ASAP7_75t_R L NOR2x1_ASAP7_75t_R H NOR2x1_ASAP7_75t_R H
  INVx1_ASAP7_75t_R L INVx1_ASAP7_75t_R L BUFx2_ASAP7_75t_R L XOR2x1_ASAP7_75t_R L
  AO21x1_ASAP7_75t_R L AOI21x1_ASAP7_75t_R L OA21x2_ASAP7_75t_R H OAI21x1_ASAP7_75t_R H
  AO22x1_ASAP7_75t_R L AOI22x1_ASAP7_75t_R L OA22x2_ASAP7_75t_R H OAI22x1_ASAP7_75t_R H
}

# Clock tree
# Every register is three cells under the trunk: a group buffer or the gate over gates, a branch buffer or a gate,
# and a leaf buffer. Sizes are counts of loads, spans the width plus height of their box in um.
set clock_leaf_size 20
set clock_leaf_span 30.0
set clock_branch_size 6
set clock_branch_span 40.0
set clock_group_size 6
set clock_group_span 40.0
set clock_trunk_fanout 5
set clock_trunk_quarter_span 120.0
set clock_edge_limit 70.0
set clock_repeater_distance 75.0
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_branch_buffer BUFx8_ASAP7_75t_L
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Gates in LVT like the buffers, so that every level keeps its share of the insertion at each corner
set clock_tree_gate ICGx4_ASAP7_75t_L
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Slew at the slow corner on placement estimates, 10 ps under the 60 ps limit at TT to leave room for routing
set clock_slew_target 50.0
set clock_balance_tolerance 3.0
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 35.0

# Scan enable tree
# Sizes are counts of loads, spans the width plus height of their box in um. Slew is held well under the 320 ps
# limit on placement estimates, since routed SE wires run long in the stream-buffer and bank regions.
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set scan_enable_leaf_size 24
set scan_enable_leaf_span 40.0
set scan_enable_branch_size 8
set scan_enable_branch_span 80.0
set scan_enable_group_size 8
set scan_enable_group_span 160.0
set scan_enable_slew_target 120.0
