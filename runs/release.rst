Release 1.0
===========

The release build started from a clean clone of commit 39d6725 with an empty
build folder and an empty HOME, and ran ``make signoff THREADS=10
SIGNOFF_ARGS=--record``. Its sign-off run failed slack, and the cause was
found in the ECO stage::

   fail setup/func/SS: -0.027391 ns (at least 0), prec_out_ready to prec_out_data[2]$_SDFFE_PP0P_/D; 28 of 14917 endpoints miss, by 0.439 ns in all

The routed database met setup (+16.3 ps) and missed shift-mode hold by
1.4 ps at FF on u_regs.u_status.event_q[7]. The shift pass of the ECO stage
put hold buffers on the prec_out_ready input, which every path from that port
shares, and the shift session cannot see the functional setup that they
took. The ECO stage now puts a delay cell at each failing endpoint's own pin
in the shift pass (commit 4fe3a87). The same clone was then brought to that
commit, and the stage stamps rebuilt the ECO stage and everything after it
(8 delay cells, shift hold -1.4 to +4.2 ps at FF, func setup +16.1 ps).

Synthesis in this build named some carry-tree buffer nets differently from
the development build, so the layout differed slightly and the committed
Liberty views no longer matched. The views of this build were committed
(77379e2), the clone brought to that commit, and ``make signoff`` run again.
Nothing was rebuilt. Its sign-off run ended::

   SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project's checks passed: clock report, scan shift (8 chains), pin
order (return link aligned, window x 57.120 to 87.776 um on both edges),
floorplan, Vt mix (1.2% SLVT in the final layout), bus plan and the
four-state reset check (360 checks). runs/signoff.csv holds the figures of
this run. Then ``signoff run signoff/prec_slice.toml --release`` on the same
build ended::

   SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, levels, faults

with the record check passing against the figures just written. ``make
handoff`` on the same build then found every view up to date.

Main figures of the release (the tool's figures, estimates where they rest on
the macro models):

==========================  ===================================================
item                        result
==========================  ===================================================
setup, worst                +15.2 ps (func SS); +143.7 ps TT, +211.5 ps FF
hold, worst                 +1.3 ps (func FF); shift +4.2 ps at FF
port skew, core_clk         21.4 ps SS, 12.8 ps TT, 8.8 ps FF (818 registers)
clock-pin slew, TT          37.2 ps of 60
mean clock arrival, SS      core_clk 332 ps, axi_clk 347 ps
static IR drop              1.51% VDD, 1.87% VSS at 162.0 mW
placed cells, utilization   57,069, 50.8%
wire length                 375.6 mm, 0 router violations, drc and lvs pass
return link on M5/M7        87% of 47.1 mm
==========================  ===================================================

The project's clock report on the same layout read core_clk insertion from
283.8 to 380.8 ps at the slow corner (97.0 ps over all sinks, clock-gate pins
included) and 177.3 to 232.9 ps at the fast corner.

Flow stage times in the clean build: synthesis 68 s, placement 500 s, clock
tree repair 126 s, global route 329 s, detailed route 820 s, ECO 58 s (func,
nothing to repair) and 579 s (shift), GDS 54 s, final reports 67 s, hand-off
views about 5 minutes, sign-off 15 minutes at 12 jobs.

Hand-off views built by ``make handoff`` in this build (bytes):

==============================  ===========
file                            size
==============================  ===========
prec_slice.gds                  84,221,484
prec_slice.lef (committed)      143,869
prec_slice_SS.lib (committed)   717,910
prec_slice_TT.lib (committed)   717,509
prec_slice_FF.lib (committed)   716,021
prec_slice.pins (committed)     49,102
prec_slice.v                    6,495,137
prec_slice_SS/TT/FF.spef        81,274,559 each (one extraction)
prec_slice_func_SS/TT/FF.sdc    305,987 to 306,308
prec_slice_shift_SS/TT/FF.sdc   304,532 each
==============================  ===========
