Second sign-off run on the routed design
========================================

``signoff run signoff/prec_slice.toml -j 12 --record`` on the routed database,
GDS and netlists of commit 986be51 (``make final gds``). The changes since the
first run: synthesis keeps the port buses, the unused AXI bits are listed
with reasons, the scan ports have a budget in func, and the return-link
inputs carry their hold delay cells.

What changed in the results:

==========================  =========================  =========================
item                        first run (43e5b39)        second run (986be51)
==========================  =========================  =========================
setup, func SS              -21.9 ps, 28 endpoints     met
hold, worst (FF)            -22.8 ps, 29 endpoints     -25.6 ps, 29 endpoints
hold, func SS               -20.5 ps, 1 endpoint       -4.8 ps, 3 endpoints
structure                   2 items failed             passed
electrical                  9 pins at 321.2 ps         passed
sdc                         scan ports without budget  passed
port skew, core_clk SS      59.3 ps, 113 registers     70.9 ps, 68 registers
clock-pin slew, TT          77.3 ps, 32 pins           113.5 ps, 67 pins
placed cells                62,699                     62,274
utilization                 52.9%                      52.2%
==========================  =========================  =========================

The tool's lines for the remaining misses::

   fail hold/func/FF: -0.025553 ns (at least 0), u_rtn.stn1_q[154]$_DFF_P_/QN to u_rtn.stn1_q[155]$_DFF_P_/SI; 29 of 14872 endpoints miss
   fail hold/shift/SS: -0.024829 ns (at least 0), prec_out_ready to u_regs.u_status.event_q[7]$_SDFF_PP0_/D; 4 of 14872 endpoints miss
   fail port_skew/func/SS/core_clk: 0.070924 ns (at most 0.05), bank_wr_data[42]$_DFFE_PP_/CLK at 0.4178, mean 0.4887; 68 of 814 port registers over
   fail slew/func/TT: 113.5 ps (at most 60), u_xbar.g_lane[0].rest[41]$_DFFE_PP_/CLK; 67 of 6772 pins over

Diagnosis. The worst hold paths are the scan links inside the return-link
station rows, from one station flop's output to the next one's SI. The
stations are frozen and their rows are full, so the hold repair after routing
had no room to add a buffer. The shift-mode misses run from prec_out_ready,
whose minimum input delay is 0, into the status event register. The core_clk
tree remains uneven: the tree builder balances gated against ungated branches
with long delay chains, which leaves some registers at the ports 71 ps from
the mean arrival and some gated leaves with slow edges. These are for the ECO
stage on the routed database (hold) and the next clock-tree pass (skew and
slew).

Project checks on the same layout: clock report, scan shift (8 chains, 256
bits each), pin order, floorplan, Vt mix (0.3% SLVT) and the four-state reset
check passed. The bus-plan check passed every width, station and cycle item,
including the return link's two stations in bit order, and failed the layer
shares: return link 28% of 47 mm on M5/M7 (30.5 mm on M3), symbols in 29%,
crossbar 32%, channel in 24%, precoded out 46%, against 70%.

The run ended ``SIGNOFF FAIL ... 25 passed; failed: ir, slack, clocks``; gatesim
(24 of 24), power (164.2 mW at the workload), drc, lvs, mutants and goals
passed, and the figures were written to runs/signoff.csv. The ir check first
stopped because the bump feed points still sat on the straps of the old
1.08 um core margin; regenerated from the new floorplan, a run of power and ir
alone gave::

   fail drop/VDD: 7.6254 % (at most 3), 53.4 mV at u_sbuf.g_beam[3].u_rf.u_mem (6.34, 119.808)
   fail drop/VSS: 7.3113 % (at most 3), 51.2 mV at u_bank.g_bank[7].u_rf.u_mem (195.674, 18.72)

The worst drops sit at macros, which reach the grid through their M4 pins and
the M5 straps above them, with the M8 and M9 mesh 40 um apart. Macro power
is the full-load estimate, so the figure is an estimate.
