First sign-off run on the routed design
=======================================

``signoff run signoff/prec_slice.toml -j 8`` on the routed database, GDS and
netlists of commit 43e5b39 (``make final gds``), both modes, corners SS, TT
and FF. 20 checks passed: lock, design, bench, coverage (100% of lines and
branches), mutants (90% and 100%), size, equiv, rtl, crossings, placement,
macros, grid, routing, parasitics, corners, constrained, exceptions, drc (no
violation beyond a stock block's), lvs and goals. Not applicable: antenna
(the kit has no rules), frozen, rebuilt, levels, faults.

The tool's lines for each class that failed::

   ERROR gatesim  the synth netlist lacks the RTL's ports sym_in_data, prec_out_data, chan_in_data, s_axi_awaddr, s_axi_wdata and 9 more
   FAIL  structure  fail constant_output: 12 constant outputs not listed ...: s_axi_bresp[0], s_axi_rdata[18], ...
                    fail unread_input: 20 unread inputs not listed ...: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], ...
   FAIL  electrical fail slew/func/SS: 9 pins over; worst _57222_/A 0.3212 ns (at most 0.32)
   FAIL  slack      fail setup/func/SS: -0.021885 ns, g_lane[0].u_lane.h_next[23]$_DFFE_PP_/QN to g_lane[0].u_lane.mac1_im_sum[16]$_DFF_P_/D; 28 of 14874 endpoints miss
                    fail hold/func/FF: -0.02275 ns, u_rtn.stn1_q[81]$_DFF_P_/QN to u_rtn.stn1_q[82]$_DFF_P_/SI; 29 of 14872 endpoints miss
                    fail hold/func/SS: -0.020493 ns, scan_in[0] to g_lane[0].u_lane.u_mac2.cs_re_sum_q[6]$_DFF_P_/SI
   FAIL  clocks     fail port_skew/func/SS/core_clk: 0.059282 ns (at most 0.05); 113 of 816 port registers over
                    fail slew/func/TT: 77.337 ps (at most 60), u_xbar.g_lane[0].rest[19]$_DFFE_PP_/CLK; 32 of 6772 pins over
   FAIL  sdc        fail input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
   ERROR power, ir  the final netlist lacks the RTL's ports ...
   ERROR record     runs/signoff.csv has no row for prec_slice

Causes and fixes:

- gatesim, power, ir: synthesis split the port buses into single-bit ports
  (``splitnets -ports``), so neither netlist could be bound to the RTL's
  ports. Synthesis now keeps the port buses.
- structure: the listed AXI bits are unused by the register map (responses
  are OKAY or SLVERR only, no register has these read-data bits, address bits
  1:0 and write data above bit 16 are ignored). They are now listed under
  ``[[allow]]`` with that reason.
- sdc: the limits give the scan ports no budget in func. The configuration
  now holds them to the precoded output's budget.
- record: needs a run with ``--record``.
- slack, clocks, electrical: these are layout misses for the ECO stage. The
  setup misses are 28 endpoints of the lane's MAC1 and MAC2 trees, 22 ps at
  most. The hold misses, 20 to 23 ps, are scan paths (SI pins) that the
  repair after routing left. The core_clk tree has 223 ps of skew at SS,
  which puts 113 port registers more than 50 ps from the mean arrival and
  leaves 32 clock pins above the 60 ps slew limit at TT.

Key figures of this run:

==========================  =============================
figure                      value
==========================  =============================
setup slack, func SS        -21.9 ps
hold slack, worst (FF)      -22.8 ps
setup slack, func TT / FF   +149.2 ps / +217.2 ps
clock skew, core_clk SS     223 ps (project report), 151 ps (sign-off)
clock latency, mean SS      481.5 ps
die                         202.014 x 136.080 um (27,490 um2)
core                        197.694 x 131.760 um (26,048 um2)
placed cells                62,699 (8,088 um2 of cells)
utilization                 52.9%
wire length                 386,543 um, 547,596 vias
router violations, DRC      0, 0
==========================  =============================

Project checks on the same layout: clock report, scan shift (8 chains of
915, 915, 915, 916, 915, 915, 916 and 357 flops, 256 bits each), pin-order
files and the four-state reset check passed. The bus-plan check failed: the
return link has 27% of its 47 mm of wire on M5 and M7, with 31 mm on M3, and
the other buses 24% to 48% on their planned layers, against 70% in the
plan. Nothing in the flow yet holds a bus to its layers.
