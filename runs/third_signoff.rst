Third sign-off run: clock tree, grid and return-link layers
===========================================================

``signoff run signoff/prec_slice.toml -j 10`` on the final database of commit
12d4591 (``make gds final``), the first layout with the scripted clock tree,
the new power grid, the M3 blockage over the corridor, shift-mode hold repair
and the ECO stage. Only the routing stage differs from the committed scripts
of that commit: global route ran the version with a full reroute after each
repair pass, which was committed next (1362a08), because the incremental
reroute stopped with GRT-0229 on the new tree.

What changed in the results:

==========================  =========================  ============================
item                        second run (986be51)       third run (12d4591)
==========================  =========================  ============================
setup, func SS              met                        -15.0 ps, 3 endpoints
hold, worst                 -25.6 ps (FF), 29 ends     met, +4.4 ps (func FF)
hold, shift SS              -24.8 ps, 4 endpoints      met, +12.1 ps
port skew, core_clk SS      70.9 ps, 68 registers      12.0 ps, 0 registers
clock-pin slew, TT          113.5 ps, 67 pins          36.4 ps, 0 pins
mean clock arrival, SS      489 ps                     327 ps
static IR drop, VDD         7.63%                      1.51%
static IR drop, VSS         7.31%                      1.94%
electrical                  passed                     3 pins at up to 351 ps
return link on M5/M7        28%                        86%
placed cells                62,274                     57,226
utilization                 52.2%                      50.9%
power at the workload       164.2 mW                   162.2 mW
==========================  =========================  ============================

The tool's lines for the remaining misses::

   fail setup/func/SS: -0.014982 ns (at least 0), g_lane[0].u_lane.u_mac1.scale_im_q$_DFF_P_/QN to g_lane[0].u_lane.mac1_im_sum[27]$_DFF_P_/D; 3 of 14922 endpoints miss, by 0.03673 ns in all
   fail slew/func/SS: 3 pins over; worst _90920_/A 0.3513 ns (at most 0.32), _52647_/A 0.3447 ns (at most 0.32)

Diagnosis. The three slew pins hang on one net, the output of station flop
u_rtn.stn1_q[192]. That flop ended scan chain 4, so its frozen output net also
ran 97 um to the scan_out[4] buffer at the south edge, and no repair may
buffer a frozen net. The scan stitching now moves a chain's cut past any
station flop, so a chain never ends inside a station. The setup miss is three
endpoints of the first MAC lane, which the ECO stage left alone because it
repaired hold and slew only. The ECO stage now also repairs setup by sizing,
with at most 1% new buffers.

The ECO stage added 23 hold buffers in func (hold -3.0 ps to +4.4 ps at FF)
and nothing in shift. Its detailed route of 46 nets took 14.5 minutes at four
threads, since the router checks the whole block; it now runs with eight.

Every other check passed: lock, design, bench, coverage (100% of lines and
branches), mutants, gatesim (24 of 24), size, equiv (with the cloned clock
gates), rtl, structure, crossings, placement, macros, grid, routing, power,
drc (0 violations outside the 16 rules that stock blocks break), lvs,
corners, parasitics, clocks, sdc, constrained, exceptions and goals. The
record check failed on the changed figures, since runs/signoff.csv holds the
second run's. The run ended ``SIGNOFF FAIL prec_slice (not signed off): 24
passed; failed: ir, slack, clocks, electrical, record``, where ir, clocks and
the hold items of slack failed only because their pending rows had nothing
left to cover.

The bus-plan check on the same layout passed every item once the four short
buses were held to the signal layers (see the bus plan). The project's other
checks were not run on this layout.
