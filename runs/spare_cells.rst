Spare cells in the base layout
==============================

Release 1.2 adds spare cells to level prec_slice so that later changes can
be made in metal only. A new stage, flow/spares.tcl, reads the placed
database 4_place.odb after placement's tie and design repair, finds free
sites by query and writes 4_spare.odb, from which every later stage is
rebuilt. The RTL and the synthesized netlist are unchanged, and placement
gives the same database as release 1.1. doc/plan.rst (Spare cells) derives
the budget and the grid.

The figures below come from a development build of the commit that adds the
stage (build folder laid anew from release 1.1's stages, every stage from
synthesis on run again), judged by ``signoff run signoff/prec_slice.toml``
and ``signoff run signoff/prec_slice_mute.toml`` on that build.
The release build of 1.2 (0ff6eaa, runs/release.rst) gave the same
databases by hash and the same sign-off figures of slack, skew, drop and
cell counts.

Cells
-----

The stage printed::

   spares: 45 grid squares of 19 um on the rows
   spares: 47 islands, 98 flops
   spares: 944 cells of 61151 placed (1.54%), 118.6 um2 of 7553.4 um2
   Design area 13078 um^2 50% utilization.

========================================  ======  =====================
cell                                      count   per island
========================================  ======  =====================
NAND2x1, NOR2x1, INVx1                    94 each 2
AO21x1, AOI21x1, OA21x2, OAI21x1          47 each 1
AO22x1, AOI22x1, OA22x2, OAI22x1          47 each 1
XOR2x1, BUFx2                             47 each 1
SDFHx1 on core_clk                        94      2
SDFHx1 on axi_clk                         4       4, read data island only
TIEHIx1, TIELOx1                          47 each 1
total                                     944     20 (24 beside read data)
========================================  ======  =====================

The islands, by number, with the centre of their cells in um. Islands 0 to 44
lie on the 19 um grid, 45 sits beside axi_regs' read data register and 46
beside out_merge. build/flow/lanes1/reports/spare_cells.txt lists every cell.

========  ==============================================================================
row (y)   islands
========  ==============================================================================
10        0 (17.3, 10.8), 1 (30.1, 9.7), 2 (101.6, 11.5), 3 (125.5, 11.6), 4 (149.5, 11.8),
          5 (158.2, 11.7), 6 (180.8, 10.1)
30        7 (17.1, 30.6), 8 (30.1, 30.5), 9 (101.3, 30.5), 10 (125.6, 30.6),
          11 (149.4, 30.1), 12 (158.3, 31.1), 13 (180.6, 30.9)
49        14 (16.6, 49.9), 15 (30.3, 49.6), 16 (101.6, 49.5), 17 (125.2, 49.5),
          18 (149.6, 49.3), 19 (157.9, 49.4), 20 (180.7, 49.2)
69        21 (11.6, 68.2), 22 (30.2, 68.7), 23 (46.5, 68.1), 24 (104.5, 70.6),
          25 (125.6, 69.5), 26 (146.4, 70.5), 27 (161.2, 70.7), 28 (181.4, 68.8)
87        29 (17.0, 87.7), 30 (30.4, 87.5), 31 (107.5, 86.2), 32 (124.9, 85.2),
          33 (145.0, 87.1), 34 (163.5, 87.8), 35 (182.3, 87.2)
107       36 (17.2, 108.2), 37 (30.0, 107.9), 38 (147.3, 107.0), 39 (163.3, 107.2),
          40 (182.4, 107.6)
125       41 (30.2, 125.1), 42 (147.2, 124.9), 43 (163.2, 124.9), 44 (183.8, 124.6)
extra     45 (167.1, 130.8) read data, 46 (170.6, 104.5) out_merge
========  ==============================================================================

.. image:: layout_spares.png

The picture (``make spare-picture``) marks every spare cell in magenta on the
final base layout. No island lies in the corridor or in a macro halo.

Area, chains and timing
-----------------------

====================================  ====================  ====================
figure                                release 1.1           with spare cells
====================================  ====================  ====================
cells after placement                 60,207                61,151
design area after placement           12,959 um2 (50%)      13,078 um2 (50%)
cells in the final layout             57,726                58,699
utilization of the final layout       50.3%                 50.7%
scan chains on core_clk (flops)       905 to 925            919 to 939
scan chain on axi_clk (flops)         357                   361
====================================  ====================  ====================

Worst slack of level prec_slice in ps, from the sign-off runs of each build,
one corner a session on extracted wires:

=====  ======  =============  =============  =============  =============
mode   corner  setup, 1.1     setup, spares  hold, 1.1      hold, spares
=====  ======  =============  =============  =============  =============
func   SS      12.0           10.6           13.8           9.1
func   TT      148.5          147.1          10.8           7.3
func   FF      211.0          209.7          4.1            4.2
shift  SS      7344.5         7354.9         13.8           9.1
shift  TT      7554.1         7560.9         10.8           5.6
shift  FF      7666.6         7671.8         4.1            3.9
=====  ======  =============  =============  =============  =============

The spares cost 1.4 ps of setup at SS, within the run-to-run spread of the
placer. The route had 0 DRC markers, the ECO stage found nothing to repair,
and the sign-off run ended ``SIGNOFF PASS prec_slice: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Equivalence with the
synthesized netlist passed with the spares in place. The project's checks
passed on the base layout: clock report, scan shift (``scan_shift: PASS, 8
chains shift 256 bits each``, through every spare flop), pin order, bus plan,
Vt mix (SLVT 1.3% of 58,699 cells) and the four-state reset check.

Beam mute on the new base
-------------------------

The beam mute ECO was applied again by its own scripts. Its first run on the
new base failed::

   eco_mute_route: left: func: 23 slew or capacitance violations
   eco_mute_route: left: shift: 23 slew or capacitance violations
   eco_mute_route: FAIL, 0 DRC markers and 2 timing or electrical violations

The worst was 324.9 ps against the 320 ps limit, on the fanout of the mask
flop u_out.mute_core_q[4], which the placement estimate had kept under the
limit. The islands take some of the free sites near out_merge, so the new
cells spread a little wider. eco_mute.tcl now repairs slew and capacitance
with a margin of 10% (``repair_design -slew_margin 10 -cap_margin 10``), and
the second run passed with 0 DRC markers and no violation left. It added 834
cells and removed 113 (release 1.1: 834 and 122), and the frozen table was
written again by ``make mute-frozen`` (110 start cells removed). The ECO
level's project checks passed on the new layout, and its sign-off run passed
every check but one::

   FAIL  record       20 of 21 items passed, 0 s
           fail start_nets_rerouted: 540, recorded as 571 (within 11.4)
   SIGNOFF FAIL prec_slice_mute (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The record check holds a run's figures to runs/signoff.csv, which still holds
release 1.1's. The ECO now disturbs 540 start nets (goal at most 1,200)
against 571 on the old base, so the release build must record the figures
again. Setup at func SS was +10.6 ps and hold at FF +4.3 ps at this level.
