Metal-only ECO 2: SAT_SEEN and METAL_REV
=========================================

Level prec_slice_satseen is prec_slice_mute's routed database with STATUS[16]
SAT_SEEN and CONFIG[19:16] METAL_REV = 1 made on spare cells. No cell is
added, removed, moved or resized, and only the touched nets are routed
again. doc/plan.rst (Metal-only ECO) describes the scripts, eco/sat_seen.rst
the change, and doc/design_review.rst (ECO10 to ECO13, LC1 to LC4) its
review. The figures below come from a development build of the spare-cell
base with the beam mute applied again (runs/spare_cells.rst), unless a line
names another run.
The release build of 1.2 (0ff6eaa, runs/release.rst) gave the same
databases by hash and the same sign-off figures of slack, skew, drop and
cell counts.

Patch
-----

Synthesis of the copy with both patches gives 52,172 cells against 52,204
for the beam mute's copy, so the cell count says nothing about the change's
size. eco_patch.py printed::

   eco_patch: 6789 registers matched (5 by structure), 0 copies of old registers, 1 new, 0 gone
   eco_patch: 3 endpoints changed or new
   eco_patch: 3 gates copied, 1 registers added, 1 register inputs and 0 output ports rewired, 0 registers removed

The register s_axi_rdata[16] was a flop with a synchronous clear in the
beam mute's netlist and an enabled flop in the new one. Matching by name
without the type suffix keeps it, and only its D input is rewired. Without
that match the patch removed the flop and added a new one, which a
metal-only change cannot do. The three copied gates (AOI21, AO221 and an
inverter) map onto four spare gates::

   eco_spares: 3 gates copied map onto 4 spare gates (AO21x1_ASAP7_75t_R 2, AOI21x1_ASAP7_75t_R 1, INVx1_ASAP7_75t_R 1) and 1 spare flop

Spares used
-----------

flow/eco_satseen.tcl takes the spare flop nearest to the patch and each gate
nearest to the cells it connects to (reports/satseen_spares.txt). Distances
are to the farthest load of each cell's output, in um.

==================  ========================  ===========  ================  ========
patch cell          spare                     cell         island            distance
==================  ========================  ===========  ================  ========
SAT_SEEN register   spare_43_flop_1           SDFHx1       43, axi_regs      17.8
read inverter       spare_43_invx1_1          INVx1        43, axi_regs      10.7
CONFIG, group term  spare_43_ao21x1_1         AO21x1       43, axi_regs      10.8
read data bit 16    spare_45_ao21x1_1         AO21x1       45, read data     0.7
SAT_SEEN next state spare_39_aoi21x1_1        AOI21x1      39, counters      17.8
hold pad 1          spare_45_bufx2_1          BUFx2        45, read data     11.8
hold pad 2          spare_43_bufx2_1          BUFx2        43, axi_regs      14.2
==================  ========================  ===========  ================  ========

Seven of the 944 spare cells are used, and the four axi_clk spare flops
beside the read data register are still free for later read data bits.

Hold on the read path
---------------------

The first routed run passed the route script's own judgement, which times
both corners in one session, but sign-off's slack check failed::

   FAIL  slack        35 of 36 items passed, 196 s
           fail hold/func/FF: -0.009306 ns (at least 0), spare_43_flop_1/QN to s_axi_rdata[16]$_SDFFCE_PN0P_/D; 1 of 15062 endpoints miss, by 0.009306 ns in all

The read data register samples core_clk data with 58 ps of inter-clock hold
uncertainty. The spare flop's output reached the D input at 277.0 ps against
286.3 ps required (clock-to-output 52 ps, inverter 16 ps, AO21 19 ps). The
review had expected it (ECO13). Two changes followed. The ECO puts two spare
buffers in front of every rewired input of an axi_clk register, and the route
script now also times each mode and corner in a session of its own
(flow/eco_judge.tcl), which gave -9.3 ps on the first run's database exactly
as sign-off did.

Routing
-------

The ECO touches 16 nets: 6 start nets gain a spare input, the spare flop's
output (its scan chain net) gains its loads, 3 tie nets lose the spares'
inputs, and 6 new nets join spare outputs. eco_satseen.tcl unroutes them
inside one incremental global route, and the route script routes them with
every other wire and the fill in place::

   eco_satseen_route: routed after 583 s, 0 DRC markers
   eco_satseen_route: no DRC marker, setup, hold, slew or capacitance violation left

Sign-off's frozen check passed with the base layers unchanged (the same cells
in the same places, fill included), and its figures were cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 16, the
touched nets alone (goal at most 32).

Holding the other nets was also tried by making every other net special in
a session from the DEF, routing the touched nets and splicing their wires
back, on a copy of release 1.1's ECO database with trial changes of 14 and 20
nets. It routed in 1.9 and 2.6 minutes against 13.9 and 13.8 for the plain
incremental route, and disturbed no other net, but sign-off's routing check
then found 1 and 7 M3 corner-spacing violations against the held wires,
which the router did not see. The plain incremental route also left every
other net as it was in both trials (nets_rerouted 14 and 20), so the flow
uses it.

Sign-off
--------

The sign-off run of the development build ended::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for prec_slice_satseen: run once with --record, and commit it
   SIGNOFF FAIL prec_slice_satseen (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every other check passed, among them frozen, goals, equiv (the ECO netlist
against the synthesized copy), rtl, gatesim, bench, coverage, mutants,
slack, electrical, drc, lvs, ir and rebuilt (the views in views/ from this
level). The record row comes from the release build, which runs with
--record.

Timing
------

Worst slack in ps from the sign-off runs of the development build, one corner
a session on extracted wires, before (prec_slice_mute) and after
(prec_slice_satseen):

=====  ======  =============  =============  =============  =============
mode   corner  setup, before  setup, after   hold, before   hold, after
=====  ======  =============  =============  =============  =============
func   SS      10.6           10.6           9.1            9.1
func   TT      143.0          143.4          7.3            7.3
func   FF      206.0          206.3          4.3            4.1
shift  SS      7344.1         7343.1         9.1            9.1
shift  TT      7555.0         7555.0         7.3            7.3
shift  FF      7669.2         7669.9         4.6            4.6
=====  ======  =============  =============  =============  =============

The worst paths are those of the base, which the ECO does not touch. Its own
paths at FF, from a one-corner session on the final database: s_axi_rdata[16]
holds by 21.2 ps behind the two spare buffers (it missed by 9.3 without them)
and has 799.6 ps of setup, and the SAT_SEEN flop's D input holds by 63.3 ps
with 790.3 ps of setup. The worst func SS setup path stays in the lane's
multiply-accumulate, 10.6 ps.

Run time
--------

Times of the development build, on a machine shared with sign-off runs:

=========================================  ===============================
path                                       minutes
=========================================  ===============================
metal-only ECO (eco_satseen.tcl, route     0.4 + 14.0 + 0.9 = 15.3
with six one-corner judgements, GDS)
functional ECO on the same base            1.4 + 20.1 + 0.9 = 22.3
(eco_mute.tcl, route, GDS)
full rebuild of the base, synthesis to     42.1
GDS
=========================================  ===============================

Of the metal-only ECO's route stage, detailed routing took 9.7 minutes and
the six judgement sessions about 4. The router redoes pin access for the
whole design and makes two passes over the die however few nets changed, so
a route of 16 nets still takes about ten minutes. On a quiet machine the same route took 13.8 and 13.9 minutes for the
trial changes above.

On the recovery base
--------------------

The metal-only ECO ran again by its own scripts on the beam mute's layout of
the recovery base (runs/eco_mute.rst, On the recovery base), in the
development build of 09cf510. It routed clean and met timing, but sign-off's
equiv and rtl checks failed on it::

   FAIL  equiv        4 of 6 items passed, 994 s
           fail registers: 31 of 7006 registers' next states differ from the synthesised netlist: s_axi_rdata[0], ...
   FAIL  rtl          5 of 6 items passed, 1198 s
           fail registers: 1 of 7078 registers' next states differ from the RTL: s_axi_rdata[16]

The patch had given SAT_SEEN's next state the layout net _19745_ in place
of event_q[7] inverted. That net is (SAT_COUNT = 0xFFFF) or not event_q[7],
the counter's own saturation logic, and it differs from the wanted value
only while SAT_COUNT is saturated, which none of eco_patch.py's 16,384 even
patterns reached. With the spare flop renamed to u_regs.sat_seen by hand,
rtl named the register itself (`u_regs.sat_seen` next state differs). From
a reset SAT_COUNT cannot be saturated while SAT_SEEN is clear, so the bench
passed on the netlist, but the checks compare from any matching state.

eco_patch.py now adds 4,096 mostly-one and 4,096 mostly-zero patterns to the
even ones. The beam mute's patch stays byte for byte the same, and the
metal-only patch takes event_q[7]'s own output::

   < eco_pin eco2_g2 A2 old {_00913_}
   > eco_pin eco2_g2 A2 old {_19745_}

The ECO then routed and was judged as before, with the same spares::

   eco_satseen: 9 spares taken, 1 pins rewired behind 2 hold buffers, 18 nets touched
   eco_satseen_route: routed after 414 s, 0 DRC markers
   eco_judge: func SS worst setup 11.8 ps
   eco_judge: func FF worst hold 3.2 ps
   eco_satseen_route: no DRC marker, setup, hold, slew or capacitance violation left

The hand-off views in views/ were built from this layout by `make
handoff-views`. Their LEF and pin file are unchanged, and the Liberty views
changed with the new timing.

The sign-off run of that development build (its other stages equal a clean
build's of a9dc6f1 by hash) ended::

   PASS  equiv        6 of 6 items passed, 641 s
   PASS  rtl          6 of 6 items passed, 606 s
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 8069.8, recorded as 7766.8 (within 155)
           fail synth_cells: 53886, recorded as 52154 (within 1.04e+03)
   SIGNOFF FAIL prec_slice_satseen (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The record rows are release 1.2's. No build with --record has run on this
layout, so the row stands in signoff/pending. The project's checks of the
layout pass (clock report, scan shift, pin order, Vt mix 2.1%, four-state
360 of 360) but the bus plan, which fails on the same 10 buses as the other
levels.

The clean build of a9dc6f1 (README, Status) still carried the earlier patch,
and its sign-off run of this level failed the same two checks::

   SIGNOFF FAIL prec_slice_satseen (not signed off): 28 passed; failed: equiv, rtl; not applicable: lock, antenna, levels, record
