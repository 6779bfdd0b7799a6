ECO 1: per-beam output mute on the released layout
==================================================

Release 1.1 is release 1.0.1's routed database (7_eco.odb of d51a5f4, which
every later build reproduces byte for byte) with the BEAM_MUTE register and
the output mute added by a functional ECO. make applies eco/beam_mute.patch
to a copy of the frozen tree, synthesizes the copy with the same script,
derives the cell-level patch with flow/eco_patch.py and applies it with
flow/eco_mute.tcl and flow/eco_mute_route.tcl (doc/plan.rst, ECO flow). The
figures below come from the release build of 0431ae0 (runs/release.rst) unless a row names
another run.

Patch
-----

=====================  =====================================================
file                   lines added and removed
=====================  =====================================================
rtl/axi_regs.sv        +15 -1
rtl/out_merge.sv       +24 -2
rtl/prec_slice.sv      +3
model/prec_model.py    +35
tb/prec_slice_tb.sv    +241 -18
tb/tb_tests.svh        +352 -4
=====================  =====================================================

Synthesis of the copy gives 52,204 cells against 51,414 for the frozen RTL,
so the patch is estimated at 790 cells, and the goal allows the ECO twice
that (1,580). 16 of the copy's registers are new (beam_mute[7:0],
u_out.mute_core_q[7:0]) and one more, u_out.muted_q, sits beside the output
register. The 36 data flops of the output register are named
u_out.data_q in the copy and keep their released names in the layout, and
eco_patch.py matched them by next state. 76 endpoints changed: 11 register
inputs (s_axi_rdata[7:0], s_axi_rresp[1], s_axi_bresp[1] and the SAT_COUNT
event flop), the 31 prec_out_data pins that the mute clears, and the 17 new
registers' inputs. eco_patch.py copied 630 gates for them and reused the
layout's nets, or their complements, everywhere else.

Layout change
-------------

=====================================  ==========  =============================================
item                                   count       note
=====================================  ==========  =============================================
cells added                            834         630 copied gates, 17 registers, 148 buffers
                                                   that isolate start nets, 14 scan taps, 25
                                                   repair buffers; goal at most 1,580
cells removed                          119         gates of the replaced cones that nothing read
start cells moved                      0           goal 0
start cells with another master        29          threshold-voltage swaps in place
start nets routed again or removed     571         452 with new wires, 119 removed; goal at most
                                                   1,200 (2%)
nets_rerouted as signoff counts it     1,405       the 571 and the 834 added cells' own nets
DRC markers after routing              0
=====================================  ==========  =============================================

The rerouting goal was first set on signoff's nets_rerouted itself, at most
1,200. The full sign-off run of the development build of 8c5619a read 1,405
and failed that goal. Comparing the routing of every net in the start and
final DEF showed what the figure counts: 452 start nets with new wires, 119
nets removed with their cells, and the 834 new nets of the 834 added cells,
one each. The goal now bounds nets_rerouted - cells_added (0431ae0), the
start nets that the ECO disturbs, and cells_added keeps its own bound.

New registers are scan flops on the clock and scan enable leaves of their
nearest unchanged register: the eight beam_mute flops in chain 7 (axi_clk),
the core copy and muted_q in chains 4 to 6. scan shift passes on all 8
chains of the ECO netlist. The Vt mix of the ECO layout is 1.5% SLVT.

Slack before and after
----------------------

Worst slack in ps, from the sign-off runs of both levels in the release
build, one corner a session on extracted parasitics.

=====  ======  ===================  ===================  ===================  ===================
mode   corner  setup, 1.0.1         setup, 1.1 ECO       hold, 1.0.1          hold, 1.1 ECO
=====  ======  ===================  ===================  ===================  ===================
func   SS      +12.0                +2.8                 +13.8                +14.1
func   TT      +148.5               +135.7               +10.8                +11.0
func   FF      +211.0               +200.8               +4.1                 +4.4
shift  SS      +7344.5              +7328.7              +13.8                +14.1
shift  TT      +7554.1              +7542.5              +10.8                +11.0
shift  FF      +7666.6              +7659.1              +4.1                 +4.4
=====  ======  ===================  ===================  ===================  ===================

The worst func setup path at SS is still prec_out_ready into the output
FIFO's pop logic, now 9.2 ps closer to its limit. The route script's own
judgement on its extraction, without sign-off's derates, read +26.4 ps setup
at SS and +7.6 ps hold at FF. Port skew at SS is 19.6 ps (20.5 before), clock
skew 46.3 ps, IR drop 1.70%, power 162.4 mW at TT (estimate).

Run time
--------

Stage times of the release build, in seconds of wall time on this machine,
with the stages' pinned thread counts:

========================================  ========================  ==========================
path                                      stages                    time
========================================  ========================  ==========================
full rebuild of the released layout       synth to 7_eco.gds        2,332 s (38.9 min)
ECO                                       synthesis of the copy,    801 s (13.3 min), 34% of
                                          patch, eco_mute,          the full rebuild
                                          eco_mute_route, GDS
========================================  ========================  ==========================

The ECO's time is mostly its detailed route (601 s), which routes the 1,214
touched nets and clears the router's markers around them.

Development runs
----------------

Five ECO runs on development builds led to the committed scripts. They ran
working-tree versions of the scripts between a7ac21a and 2e0e68f, from the
same released database. Each routed one was judged by the route script's own
extraction at SS and FF, without sign-off's derates.

=====  ==========================================  ========  ========  ================================
run    change                                      markers   setup     result
=====  ==========================================  ========  ========  ================================
1      mute gate before the output register,       320       -89.5     every zeroed bit of
       713 gates copied (1,473 before inverted                         prec_out_data missed setup
       nets were reused), new loads spread over
       a buffered net's copies
2      gate after the register with a per-entry    272       -286.2    repair had sized start cells on
       lookup, 630 gates, start cells resized by                       the lookup path, and undoing
       repair and then given their masters back                        that left muted_q short
3      a buffer beside the driver of each start    409       n/a       new cells packed into the output
       net with new loads, threshold-voltage                           FIFO's rows (64% full), shorts
       swaps of start cells kept                                       on M2; timing not read
4      fewer such buffers, two sites of padding    n/a       n/a       stopped during detailed routing
                                                                       for run 5
5      new cells moved out of bins over half       0         +26.4     committed as 2e0e68f and
       full                                                            8c5619a
=====  ==========================================  ========  ========  ================================

Run 1 showed that the mask lookup must not sit in series with the FIFO read:
the beam field came out of the read mux, went through the 8:1 lookup and
then gated 31 data bits. The patch now looks up each entry's bit beside the
read and clears the fields after the register (doc/design_review.rst,
ECO9). Runs 1 to 3 each stopped once on DRT-1231 (a start pin without an
access point, always a FIFO flop's D or SI pin), which the route script now
answers by unrouting that net and routing again. Run 3 showed that new cells
must not be packed into the output FIFO's rows, and run 5 moved them out.

Picture
-------

.. image:: layout_mute.png
   :alt: ECO layout, added cells in magenta

runs/layout_mute.png is the ECO layout on the recovery base, from the
development build of 09cf510, with the 849 added cells in magenta (`make
mute-picture`). They lie in the north-east quarter, around the output FIFO,
the AXI registers and the east pins. The 116 removed cells are not drawn.

Not checked or open
-------------------

- nets_rerouted as signoff reports it (1,405) is above 2% of the nets; the goal
  is set on the start nets that the ECO touches (571).
- eco_patch.py takes a changed endpoint from random patterns, and a net as
  reusable when its values match. A difference that no pattern reaches would
  be missed there, and on the recovery base the metal-only patch took such a
  net (runs/eco_satseen.rst, On the recovery base); sign-off's equiv check,
  which proves the ECO netlist against the synthesized copy, is what decides.
- The ECO was run on one start database. Its scripts handle neither removed
  registers nor changed clock pins, and stop with an error on either.

Route judgement one corner at a time
------------------------------------

Until release 1.2 this stage's own judgement timed both corners in one
session, which on the metal-only level hid a 9 ps hold miss that sign-off
reported (runs/eco_satseen.rst, Hold on the read path). After release 1.2
the per-corner judgement moved into flow/eco_route.tcl (judge_each_corner)
and both ECO route stages call it, so this stage too times each mode and
corner in a session of its own. The development build's ECO route stages
ran again with it: 8_mute.odb, .def and .v, and 9_satseen.odb, .def and .v
came out with the same hashes as before, and the stage printed::

   eco_judge: func SS worst setup 10.6 ps
   eco_judge: func FF worst hold 4.3 ps
   eco_judge: shift FF worst hold 4.6 ps
   eco_mute_route: no DRC marker, setup, hold, slew or capacitance violation left

the same worst slacks as sign-off's slack check of this level.

Bus-plan rule for the mute gate
-------------------------------

From release 1.1 the bus-plan check allowed one gate after the output
register on precoded out whose inputs all came from flops of out_merge. After
release 1.2 it allows that gate only when its inputs are the bit's own data
flop (the flop named after the pin) and u_out.muted_q. Run by hand on the
development build's layouts, whose stages equal the release build's by hash:

- the check passed on 7_eco.odb, 8_mute.odb and 9_satseen.odb;
- with the mute gate of prec_out_data[0] rewired from muted_q to
  u_out.mute_core_q[0] (tests/faults/foreign_mute_gate.tcl with
  FAULT_SOURCE), the check failed with ``prec_out_data[0] is driven by logic
  eco1_g1218``, where the previous rule had passed the same database;
- with the gate rewired to the register block's beam_mute[0], as before, it
  failed the same way.

Both rewirings are faults of the two ECO levels (mute_gate_unit_register and
satseen_gate_unit_register, with mute_gate_foreign_input and
satseen_gate_foreign_input). They need the routed layout and run with
--release, which has not been run since this change.

On the recovery base
--------------------

The stream buffers' core-reset recovery (runs/core_reset_recovery.rst) changed
the frozen RTL, so the base layout was built again by the frozen flow and the
beam mute ECO applied again by its own scripts, on a development build of
2bc234c. The base routed with 0 violations and its sign-off run passed every
check but the record. With the scripts of release 1.2 the beam mute did not
route clean::

   eco_mute: 898 cells added, 118 removed, 1276 nets to route
   mute_route: u_out.mem\[29\]\[7\]$_DFFE_PP_/D has no access point, net net7784 is routed again
   mute_route: round 1, 165 nets named by markers routed again
   eco_mute_route: routed after 3319 s, 216 DRC markers
   eco_mute_route: left: func setup u_out.muted_q$_SDFFE_PP0P_/D -49.8 ps

The router held 216 violations through its last 30 iterations and each of
three rounds, mostly on M2 (78 end-of-line keep-out, 63 shorts, 18
end-of-line spacing), and 156 of them on the footprints of new cells. From
the fifth iteration on, each iteration took no time: the router found nothing
that it was allowed to move. The shorts were between start wires and new
cells' pins (_00188_ on M2 across the new flop u_out.mute_core_q[6], whose
SDFHx1 has M2 pins and obstructions). A new cell stands where filler stood,
under start wires, and the incremental router keeps the wires of the nets
that it is not given. Two trials on the placed database of the second run
settled it:

=============================================  ============  =======  ===========
nets unrouted before the detailed route        nets          markers  route time
=============================================  ============  =======  ===========
none (the touched nets only)                   0             230      n/a
every net with a cell in the two crowded       2,134         0        865 s
places (x 140 to 149 um, x 183 to 202 um)
every net of the layout                        61,248        0        1,211 s
every start net with M2 wire or a V1 or V2     666           0        901 s
via over a new cell
=============================================  ============  =======  ===========

eco_mute.tcl now unroutes every start net with M2 wire, or a V1 or V2 via,
over a new cell, clock nets excepted, and global routing routes them with the
touched nets.

With the markers gone the miss at muted_q stayed (-57.8 ps), so it was not a
detour. The path's gates went back and forth across 40 um: each new cell sat
at the mean of the cells placed before it, and was then moved to the nearest
5 um bin less than half full, up to 40 um away, since the output FIFO's rows
are full beyond that. The mask lookup into muted_q crossed from x 147 to x 187
um and back six times, each hop a load of 9 to 13 fF on an x1 gate. The bin
rule had been added in the first ECO runs against router shorts in those rows,
which were the same start wires over new cells. It is gone. Each new cell
is now placed at the mean of its nets, each net at the centre of its other
cells, and twenty passes over all new cells let a chain settle between its
ends. Placed trials, judged at SS with the placement estimate:

==============================================  ===========  ============  =============
placement of the new cells                      wire (HPWL)  longest net   muted_q slack
==============================================  ===========  ============  =============
mean of pins, twenty passes, half-full bins      23,962 um    137 um        -29.8 ps
mean of nets, twenty passes, half-full bins      21,844 um    136 um        -9.2 ps
mean of nets, one pass, half-full bins           21,746 um    137 um        -11.3 ps
mean of nets, twenty passes, 3/4-full bins       11,959 um    89 um         +19.0 ps
mean of nets, twenty passes, no bins             12,499 um    89 um         +29.0 ps
==============================================  ===========  ============  =============

Routed without bins, the ECO missed hold by 8.7 ps at FF on s_axi_rdata[6]
(core_clk to axi_clk through the new BEAM_MUTE read mux), which read +12.1 ps
at placement. The placement estimate puts core_clk 43 ps and axi_clk 22 ps
later than the routed tree, so that path reads about 20 ps better there. A
hold margin of 30 ps on every path fixed it but put a hold buffer into
muted_q's D, which then missed setup by 26.8 ps. The func hold repair now
raises the SDC's 58 ps of core_clk to axi_clk uncertainty to 83 ps for itself
only. The last miss was prec_out_ready into prec_out_data[14] and [2], -2.6
ps, a start path 10 ps slower than on the start layout because the output
FIFO's pop and read-pointer nets gained new loads. After routing, a session
of its own lists the gates of the func setup paths within 10 ps at SS, and
the route script swaps them to SLVT in place, which leaves the wires as they
are. Extraction reorders a net's wires in the database, so it must not run
in the session that saves the layout: one trial did, and every net of the
layout then differed from the start layout in the DEF.

Development runs on the recovery base, each judged one mode and corner at a
time on the route script's extraction:

=====  ==========================================  =======  ==========  =========  ===========
run    change                                      markers  setup, SS   hold, FF   start nets
                                                                                   routed again
=====  ==========================================  =======  ==========  =========  ===========
1      scripts of release 1.2                      216      -49.8       n/a        n/a
2      bins 40% full, three sites of padding       230      stopped     stopped    n/a
3      start nets over new cells unrouted          0        -57.8       0.0        n/a
4      twenty passes, mean of pins                 0        -57.8       -6.3       1,145
5      mean of nets, no bins                       0        +2.5        -8.7       1,197
6      hold margin 30 ps, clock nets kept          0        -26.8       +3.2       1,161
7      hold margin 6 ps, 83 ps core_clk to         0        -2.6        +3.2       n/a
       axi_clk
8      gates within 10 ps swapped to SLVT,         0        +11.8       +3.2       61,759
       extracted in the saving session
9      the same, listed by a session of its own    0        +11.8       +3.2       1,134
=====  ==========================================  =======  ==========  =========  ===========

Start nets routed again count the start nets whose wires differ from the
start layout's DEF, and those removed, compared net by net with a script
outside the repository. Runs 3 and 7 were not compared. signoff's own figure
for run 9 (start_nets_rerouted, from nets_rerouted - cells_added) is 1,123,
against the goal of at most 1,200. A partial sign-off run of run 9's layout
(frozen, goals, placement, routing, slack, electrical, clocks, equiv,
structure and crossings) passed every check it ran but goals, which failed
only on the bench figures that a run without the bench cannot measure.
Run 9's figures:

::

   eco_mute: 849 cells added, 116 removed, 1885 nets to route
   eco_mute: 645 start nets cross a new cell on M1 or M2 and are routed again
   eco_mute_route: routed after 513 s, 0 DRC markers
   eco_mute_route: 49 gates on func setup paths within 10 ps swapped to SLVT in place
   eco_judge: func SS worst setup 11.8 ps
   eco_judge: func FF worst hold 3.2 ps
   eco_mute_route: no DRC marker, setup, hold, slew or capacitance violation left

A clean clone of a9dc6f1, which has run 9's scripts, built the level again
with `make signoff THREADS=7 SIGNOFF_ARGS=--record`. Every stage from the
synthesized copy to 8_mute.gds has the same hash as in run 9, and its
sign-off run ended::

   SIGNOFF PASS prec_slice_mute: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

with start_nets_rerouted 1,123, setup +11.8 ps, hold +3.2 ps and faults 10
of 10. The lock check had no lock folder beside the clone.
