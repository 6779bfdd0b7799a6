Sign-off of efba6d4
===================

Commit efba6d4 mends the stream buffers' recovery from a core reset, builds
the base layout again from that RTL by the frozen flow, and applies both ECOs
again on the new base by their own scripts. Its prec_slice_satseen is the
block that ships. One clean ``make signoff`` gives SIGNOFF PASS at all three
levels. The project's bus-plan check fails on each of them, so the design is
not signed off as the requirements define it, and the miss stands in
signoff/pending. ``signoff run --release`` on the same build fails the faults
check at both ECO levels, so efba6d4 is not a release.

What changed
------------

- Stream buffers (49c0772, 2bc234c): from a core reset until the first
  complete vector, every head older than the newest is dropped with the
  symbols behind it in one step, counted in VEC_INCOMPLETE one a cycle, and
  none of them starts a frame (doc/interface.rst, Symbols in). In release
  1.2 a leftover start-of-frame symbol of a vector split by the reset
  started a frame after the host had read the frame count, so that every
  later channel set was stale, and a complete vector behind L incomplete
  ones waited about 3 L cycles (223 at the allowed lead of 56, against a
  bound of 84). The bench's resets run tests both faults. It failed on
  release 1.2's RTL and passes now, with 60 cycles for the first complete
  vector behind 2 to 56 incomplete ones (61 with LANES = 2;
  runs/core_reset_recovery.rst).
- The base layout is built again by the frozen flow: 53,429 synthesized
  cells (51,396 in release 1.2) and 61,705 in the final layout, on the same
  die and core. The synthesized netlist fills 46.7% of the core, so the
  floorplan check now holds the core to the RTL-freeze netlist that sized it
  (45.9%) and prints the present share beside it (e65a95c).
- The beam mute ECO's scripts (09cf510, runs/eco_mute.rst, On the recovery
  base): every start net with M2 wire or a V1 or V2 via over a new cell is
  routed again with the touched nets, clock nets excepted; the new cells sit
  at the mean of their nets, settled in twenty passes; func hold of the new
  logic is repaired with 25 ps more core_clk to axi_clk uncertainty; and
  after routing the gates of func setup paths within 10 ps at SS move to
  SLVT in place (49 gates). 849 cells are added, 116 start cells removed and
  1,123 start nets routed again.
- The metal-only ECO's patch (0ebaeed, runs/eco_satseen.rst): eco_patch.py
  adds 4,096 mostly-one and 4,096 mostly-zero patterns to its 16,384 even
  ones before it lets a patch reuse a layout net. The patch now takes
  event_q[7]'s own output, where it had taken a net that differs from it
  only while SAT_COUNT is saturated. The beam mute's patch is unchanged. 18
  nets are routed again (16 in release 1.2).
- Checks: the bus-plan check finds every long bus by measuring the layout
  (c1caf01), 24 rows with layer rules from direction and span, and 10 of
  them fail; a sign-off fault moves the vector register 100 um east, which
  the bus plan must catch (a3e3087); CI runs ``signoff run --early`` on each
  ECO level's synthesized copy (87ea4c5).
- Documents: reset edges (E1 is the edge at which a reset synchronizer
  captures its input low), the two-lane rate, late sets, register bits,
  STATUS after a core reset, writes inside an AXI reset, the first buffer and
  set, when the engine takes a set, engine busy and the flush word.
- The hand-off views are built again from prec_slice_satseen; the Liberty
  views changed, the LEF and the pin-order file did not.

Builds
------

Each build below is a clean clone with an empty build folder and an empty
HOME that ran ``make signoff THREADS=7 SIGNOFF_ARGS=--record``, with no stage
rebuilt by hand and nothing committed during the run.

- a9dc6f1 ended ``SIGNOFF PASS prec_slice: 28 passed`` and ``SIGNOFF PASS
  prec_slice_mute: 29 passed``. Its metal-only level carried the earlier
  patch, and that run ended ``SIGNOFF FAIL prec_slice_satseen (not signed
  off): 28 passed; failed: equiv, rtl``. The clone had no lock folder beside
  it, so lock was not applicable there.
- e90c01b, 100 minutes, exit status 2, ended::

     SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
     SIGNOFF PASS prec_slice_mute: 30 passed; not applicable: antenna, rebuilt, levels, record
     SIGNOFF FAIL prec_slice_satseen (not signed off): 31 passed; failed: record; not applicable: antenna, levels

  prec_slice_satseen's record check failed only on signoff/pending, which
  still held its record row with nothing failing under it (``fail
  pending/*: nothing fails under the pending row
  prec_slice_satseen:record: remove the row``). The bus plan failed on each
  level, and the other project checks passed. efba6d4 drops the row and
  carries that build's rows of prec_slice_satseen; its rows of the other two
  levels equal those of the build of a9dc6f1.
- efba6d4, the sign-off build, 104 minutes, exit status 2, ended::

     SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
     SIGNOFF PASS prec_slice_mute: 30 passed; not applicable: antenna, rebuilt, levels, record
     SIGNOFF PASS prec_slice_satseen: 31 passed; not applicable: antenna, levels, record

  with faults 1 of 1, 10 of 10 and 9 of 9, and runs/signoff.csv
  unchanged, since the build of e90c01b had recorded the same figures. The
  project's checks of the three layouts passed (clock report, scan shift,
  ``scan_shift: PASS, 8 chains shift 256 bits each``, pin order, Vt mix,
  SLVT 2.0% of 61,705 cells and 2.1% of 62,438, the four-state reset check,
  ``360 passed, 0 failed``, on each level, and the floorplan check), except
  the bus plan, which failed on the same 10 of 24 buses at each level; make
  exited with status 2 on it.

Then, on the same build, ``signoff run --release`` of each level, the two
ECO levels side by side at -j 7 (1,872 and 1,828 s), then prec_slice at -j 8
(871 s)::

   signoff run signoff/prec_slice_mute.toml --release -j 7 --out build/signoff/release_prec_slice_mute
   SIGNOFF FAIL prec_slice_mute (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels
   signoff run signoff/prec_slice_satseen.toml --release -j 7 --out build/signoff/release_prec_slice_satseen
   SIGNOFF FAIL prec_slice_satseen (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
   signoff run signoff/prec_slice.toml --release -j 8 --out build/signoff/release_prec_slice
   SIGNOFF FAIL prec_slice (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The record check passed at each level (19, 21 and 20 figures). The faults
check passed 13 of 15 at prec_slice_mute, 11 of 14 at prec_slice_satseen and
3 of 5 at prec_slice:

- mute_gate_foreign_input, mute_gate_unit_register, their two twins at
  prec_slice_satseen and vector_register_moved at prec_slice stopped with an
  error: ``the command fails without the fault``, since the bus-plan check
  fails on the clean build.
- satseen_route_weak_driver: ``the command exited with 0 and did not print
  'eco_satseen_route: FAIL'``. The fault weakened place9258 from BUFx6f to
  BUFx2 on net9258, a fanout of 67 within 28 um, and the route stage found
  no violation. 5a3cda9 gives that level's fault HB1xp67; on a copy of this
  build the faulted route stage then ended ``eco_satseen_route: FAIL, 0 DRC
  markers and 8 timing or electrical violations``, 69 slew or capacitance
  violations in each mode and corner. A clone of ba4c6da whose build folder
  was this build's then ran ``signoff run
  signoff/prec_slice_satseen.toml --release -j 12``: faults 12 of 14, the
  route fault caught and the two bus-plan faults stopping as above, and
  ``SIGNOFF FAIL prec_slice_satseen (not signed off): 30 passed; failed:
  faults; not applicable: lock, antenna, levels`` (no lock folder beside
  that clone). That is not a clean build of ba4c6da.
- eco_shift_weak_driver: ``the command exited with 1 and did not print
  '7_eco: FAIL'``. The same swap on 7_1_eco.odb left 68 slew or capacitance
  violations before the shift pass, whose hold repair then stopped with
  ``[ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before
  load for load pin 'g_lane[0].u_lane.u_scale.sum_re_q[2]$_DFF_P_/SI'``
  after ``[WARNING RSZ-0069] -net argument is ignored if there is only one
  load pin``. flow/eco.tcl does not catch that error, so the stage exits
  without its verdict. The mend changes a flow stage's script and needs a
  new build; it is not made.

Repeatability
-------------

Build B, a second clean clone of efba6d4 with an empty build folder and an
empty HOME, ran ``make handoff gds final mute-gds THREADS=7`` beside the
sign-off build (71 minutes), and then ``make picture mute-picture
satseen-picture`` for runs/layout.png, runs/layout_mute.png and
runs/layout_satseen.png. ``make stage-hashes`` gave the same 48 lines in
both builds, the same as in the build of e90c01b and in the development
build of 0ebaeed, whose stage inputs are the same files. The build of
a9dc6f1 gave the same hashes for every stage of prec_slice and
prec_slice_mute, and others for prec_slice_satseen's patch, layout and
views. The committed views (LEF, Liberty, pins) equal the sign-off build's
byte for byte. First 16 hex digits of SHA-256:

===================================  ================  ================  ================  ================  ================
result (build/)                      sign-off build    build B           e90c01b           0ebaeed, dev.     a9dc6f1         
===================================  ================  ================  ================  ================  ================
flow/lanes1/prec_slice.v             2201b36abff2292c  same              same              same              same
flow/lanes1/2_floorplan.odb          62fbe66748901098  same              same              same              same
flow/lanes1/3_scan.odb               acca404fe7bb320e  same              same              same              same
flow/lanes1/4_place.odb              b381ecd5f1ac6011  same              same              same              same
flow/lanes1/4_spare.odb              f01a03bfbf5f6bf3  same              same              same              same
flow/lanes1/5_1_cts.odb              7cf1fee01b39aa91  same              same              same              same
flow/lanes1/5_cts.odb                b4c3ff695414974b  same              same              same              same
flow/lanes1/5_groute.odb             f9061f6cfb104359  same              same              same              same
flow/lanes1/5_route.odb              c8c95cc466776339  same              same              same              same
flow/lanes1/6_final.odb              35865d42751e6e5d  same              same              same              same
flow/lanes1/6_final.def              ae45bd3e26c9b6ba  same              same              same              same
flow/lanes1/7_1_eco.odb              1239d9251c3f4d76  same              same              same              same
flow/lanes1/7_1_eco.def              40cac4e915136051  same              same              same              same
flow/lanes1/7_eco.odb                1239d9251c3f4d76  same              same              same              same
flow/lanes1/7_eco.def                40cac4e915136051  same              same              same              same
flow/lanes1/7_eco.v                  412118d5d70eb64f  same              same              same              same
flow/lanes1/7_eco.gds                d2f885bd7c86d9de  same              same              same              same
mute/flow/lanes1/prec_slice.v        db5f38a29ecc23a1  same              same              same              same
mute/flow/lanes1/eco_edits.tcl       0e67e2cd96a72ad3  same              same              same              same
mute/flow/lanes1/8_1_mute.odb        f4431e55cf136fef  same              same              same              same
mute/flow/lanes1/8_mute.odb          d9e52f4a6316e7b8  same              same              same              same
mute/flow/lanes1/8_mute.def          18a6a48e04581f70  same              same              same              same
mute/flow/lanes1/8_mute.v            855f9e4a3f17d3db  same              same              same              same
mute/flow/lanes1/8_mute.gds          933ee9b89177d984  same              same              same              same
satseen/flow/lanes1/prec_slice.v     fb866b171954ff60  same              same              same              same
satseen/flow/lanes1/eco_edits.tcl    e78d82f00133643b  same              same              same              f9cfcf89709b90fd
satseen/flow/lanes1/spare_edits.tcl  e50af51b795d9d41  same              same              same              f820fb6160681910
satseen/flow/lanes1/9_1_satseen.odb  982aefdbd98752b2  same              same              same              68aa9a8f1c6bed95
satseen/flow/lanes1/9_satseen.odb    71c70efc43efbf90  same              same              same              d273fbe4cf3b53f3
satseen/flow/lanes1/9_satseen.def    596026eb7e423b5a  same              same              same              68cfa242df041c29
satseen/flow/lanes1/9_satseen.v      5f8619bbc4696043  same              same              same              7b9ec07e783dbed0
satseen/flow/lanes1/9_satseen.gds    6f5a4f953158c9ff  same              same              same              abb4a5cd15b385d5
handoff/prec_slice.gds               6f5a4f953158c9ff  same              same              same              abb4a5cd15b385d5
handoff/prec_slice.v                 5f8619bbc4696043  same              same              same              7b9ec07e783dbed0
handoff/prec_slice_SS.spef           cbd1e711df541dce  same              same              same              ea5fe94288ea9a64
handoff/prec_slice_TT.spef           cbd1e711df541dce  same              same              same              ea5fe94288ea9a64
handoff/prec_slice_FF.spef           cbd1e711df541dce  same              same              same              ea5fe94288ea9a64
handoff/prec_slice_func_SS.sdc       80f5eb62ad94c6bf  same              same              same              495b919474440856
handoff/prec_slice_func_TT.sdc       a98b4c4aa24024cc  same              same              same              d47392d277041d37
handoff/prec_slice_func_FF.sdc       3992f2223553475c  same              same              same              b915f8a9f438e5d8
handoff/prec_slice_shift_SS.sdc      81ac49f5009f140b  same              same              same              073fbde309632edf
handoff/prec_slice_shift_TT.sdc      9fd2d620fcb808f6  same              same              same              a456a85894ce0a09
handoff/prec_slice_shift_FF.sdc      8029166a8fd7d1e0  same              same              same              c5e4845ea98a180f
handoff/prec_slice.lef               2ca534af0f65fe30  same              same              same              same
handoff/prec_slice_SS.lib            f86078eb24a9d424  same              same              same              f84638da8eb263cb
handoff/prec_slice_TT.lib            7dfe6d935e702d92  same              same              same              fc514e804b24494a
handoff/prec_slice_FF.lib            638c4c1d4aea0970  same              same              same              faa13d33a6a3dce2
handoff/prec_slice.pins              f48b09dc5e63307b  same              same              same              same
===================================  ================  ================  ================  ================  ================

After release 1.2
=================

Four commits after release 1.2 change the bench (f163cca, runs/bench_build.rst),
give the metal-only level faults of its own (12d1f26), make the beam mute
ECO's route stage judge each mode and corner alone (591eb03,
runs/eco_mute.rst) and tighten the bus-plan rule for the mute gate (94eaa69).
None of them changes the RTL, a flow stage's result or a view.

A clean clone of 94eaa69 with an empty build folder and an empty HOME ran
``make signoff THREADS=7`` (without --record, so that the record check
compared the figures with runs/signoff.csv) in 122 minutes, exit status 0,
with no stage rebuilt by hand and nothing committed during the run. It
ended::

   SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS prec_slice_satseen: 32 passed; not applicable: antenna, levels

and the project's checks of the three layouts passed as in the release build
(scan shift, pin order, bus plan, Vt mix, clock report and four-state reset,
``360 passed, 0 failed``, on each level, and the floorplan check). ``make
stage-hashes`` gave the same 48 lines as the release build of 0ff6eaa: every
stage result and every view is the same. Then, on the same build, side by
side at -j 7::

   signoff run signoff/prec_slice_mute.toml --release
   SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, rebuilt, levels
   signoff run signoff/prec_slice_satseen.toml --release
   SIGNOFF PASS prec_slice_satseen: 32 passed; not applicable: antenna, levels

with faults 15 of 15 at prec_slice_mute and 14 of 14 at prec_slice_satseen
(each in about 1,210 s), including the new mute gate faults, and record 21 of
21 and 20 of 20. Then, alone at -j 14::

   signoff run signoff/prec_slice.toml --release
   SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with faults 4 of 4. .ci/run on a clean clone of 94eaa69 with an empty HOME,
beside that run, passed in 722 s.

Release 1.2
===========

Release 1.2 adds spare cells to the base layout, applies the beam mute again
on the new base by its own scripts, and makes the first metal-only change on
the spares as a third level. It is signed off as three levels by one ``make
signoff``: prec_slice, prec_slice_mute and prec_slice_satseen, the block that
ships.

What changed
------------

- 944 spare cells in 47 islands, 1.54% of the placed cells: 45 islands on a
  grid of 19 um over the standard-cell rows, one beside axi_regs' read data
  register with four axi_clk spare flops, and one beside out_merge. Each
  island holds NAND2, NOR2, inverters, AO, AOI, OA and OAI 21 and 22, XOR2,
  a buffer, two scan flops on the chains, and one TIEHI and one TIELO. A new
  stage, flow/spares.tcl, places them after placement's tie and design
  repair, and every later stage is rebuilt (runs/spare_cells.rst, doc/plan.rst,
  Spare cells). The RTL is unchanged.
- The beam mute ECO is applied again on the new base. Its placement script
  now repairs slew and capacitance with a margin of 10%, since its first run
  on the new base left 23 slew violations (worst 324.9 ps against 320).
- Level prec_slice_satseen: STATUS[16] SAT_SEEN, a sticky flag set by the
  event that SAT_COUNT counts, cleared by CLEAR_COUNTERS and core_rst_n, and
  CONFIG[19:16] METAL_REV, which reads 1 (doc/interface.rst,
  eco/sat_seen.rst). The change is made in metal only, on four spare gates,
  one spare flop and the islands' tie cells, with two spare buffers as hold
  pads; 16 nets are routed again and every other wire is held
  (runs/eco_satseen.rst, doc/design_review.rst, ECO10 to ECO13 and LC1 to
  LC4).
- The beam mute's switch-over rule at the output register's load at A + 2
  is the specification's (doc/design_review.rst, ECO1). The mute run checks
  the clear at axi_rst_n at its exact edge and measures rate and latency
  with a mask set. Nine faults of the mute logic and the faults of the
  project's own checks (scan shift, pin order, bus plan, four-state reset and
  the ECO stages) run in sign-off's faults check.
- The hand-off views in views/ are built from prec_slice_satseen.
- ``make signoff`` runs the three levels' sign-off on two slots, since three
  runs side by side at -j 7 ran out of memory on this 47 GB machine and the
  kernel killed two of them (a clean build of 8c5ce23, stopped for that
  reason). ``make handoff`` builds its source database first, since it
  stopped from a clean checkout with no rule for the metal-only level's
  netlist.

Release build
-------------

A first clean build of 8c5ce23 ran ``make signoff THREADS=7
SIGNOFF_ARGS=--record`` with the three levels' sign-off side by side. Its
flow, both ECOs and the views took 91 minutes and gave the hashes below, and
the project's checks passed; then the kernel ran out of memory and killed
the sign-off runs of prec_slice and prec_slice_satseen (``Out of memory:
Killed process ... (python3)``, about 5 GB each). That build was stopped,
and ``make signoff`` now runs prec_slice_mute beside prec_slice and then
prec_slice_satseen (0ff6eaa).

A clean clone of 0ff6eaa, with an empty build folder and an empty HOME, ran
``make signoff THREADS=7 SIGNOFF_ARGS=--record`` in 200 minutes, exit
status 0. It ended::

   SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS prec_slice_mute: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS prec_slice_satseen: 30 passed; not applicable: antenna, levels, faults, record

The project's 20 checks of the three layouts passed: clock report, scan
shift (``scan_shift: PASS, 8 chains shift 256 bits each``), pin order
(return link aligned, window x 57.120 to 87.776 um on both edges), bus plan,
Vt mix (SLVT 1.3% of 58,699 cells at prec_slice, 1.4% of 59,423 at both ECO
levels) and the four-state reset check (``360 passed, 0 failed``) on each
level, and the floorplan check (SLVT 0.2% of 54,734 placed cells). Then, on
the same build::

   signoff run signoff/prec_slice.toml --release -j 3 --out build/signoff/release_prec_slice
   SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with ``PASS faults 4 of 4 items passed`` (scan chain cut, swapped return
pins, unreset ingest buffer, weak driver at the ECO stage). That run started
once prec_slice's run with --record had ended, while the two ECO levels' runs
were still going. A run of prec_slice_mute with --release started beside
them was stopped after five minutes, when free memory fell to 5 GB, to keep
the release build safe. Once the build had ended, the two ECO levels' runs
with --release were made on it side by side, 97 and 88 minutes::

   signoff run signoff/prec_slice_mute.toml --release -j 7 --out build/signoff/release_prec_slice_mute
   SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, rebuilt, levels

   signoff run signoff/prec_slice_satseen.toml --release -j 7 --out build/signoff/release_prec_slice_satseen
   SIGNOFF PASS prec_slice_satseen: 31 passed; not applicable: antenna, levels, faults

prec_slice_mute's ran all fourteen faults (``PASS faults 14 of 14 items
passed``): the ten that its run with --record had run, and the four planted
only at a release (gate fed from outside out_merge, broken scan chain,
swapped return pins, weak driver at the ECO route). prec_slice_satseen lists
no fault. Both passed the record check against the runs/signoff.csv that the
build had written, and the lock check. Release 1.2 is signed off.
No stage was rebuilt by hand and nothing was committed or changed during the
runs. runs/signoff.csv is the file that the run recorded, and signoff/pending
was empty.

Repeatability
-------------

Two clean clones of 0ff6eaa, build A and build B, each with an empty build
folder and an empty HOME, were started side by side. Build A is the release
build above; build B ran ``make handoff gds final mute-gds THREADS=7``
(86 minutes for the flow, both ECOs and the views), and then ``make picture
mute-picture`` for runs/layout.png and runs/layout_mute.png. Every stage
result and every view is the same in both builds, and the same as in the two
clean builds of 45b4ad5 and the development build whose sign-off runs the
records of the spare cells and the metal-only ECO quote. Against 45b4ad5,
0ff6eaa changes only make's sign-off, hand-off and hash targets and the
records, and no stage's input. First 16 hex digits of SHA-256, from ``make
stage-hashes``:

===================================  ================  ================  ================
result (build/)                      build A           build B           45b4ad5, dev.
===================================  ================  ================  ================
flow/lanes1/prec_slice.v             c24ea47ce7ef8e4d  same              same
flow/lanes1/2_floorplan.odb          c8e5e516f53219fe  same              same
flow/lanes1/3_scan.odb               abc3730681bd9c25  same              same
flow/lanes1/4_place.odb              a35559071ef19ad0  same              same
flow/lanes1/4_spare.odb              c6bf2eb0e5ed3c17  same              same
flow/lanes1/5_1_cts.odb              31e53a46d0154227  same              same
flow/lanes1/5_cts.odb                1f0693a70299a89c  same              same
flow/lanes1/5_groute.odb             f6aca72c963f8f8a  same              same
flow/lanes1/5_route.odb              304f04271075386e  same              same
flow/lanes1/6_final.odb              91c670b7ff194105  same              same
flow/lanes1/6_final.def              62fd1010f814474e  same              same
flow/lanes1/7_1_eco.odb              a196c6113b715dc3  same              same
flow/lanes1/7_eco.odb                a196c6113b715dc3  same              same
flow/lanes1/7_eco.def                20b0692eed946300  same              same
flow/lanes1/7_eco.v                  53d77f6f83000bca  same              same
flow/lanes1/7_eco.gds                476972b3b2f91883  same              same
mute/flow/lanes1/prec_slice.v        10108299aabfb17e  same              same
mute/flow/lanes1/eco_edits.tcl       2860f52ad46a0e36  same              same
mute/flow/lanes1/8_1_mute.odb        19b10756a6d176c6  same              same
mute/flow/lanes1/8_mute.odb          356cb957b8e8c5b4  same              same
mute/flow/lanes1/8_mute.def          edce7947f4ea518d  same              same
mute/flow/lanes1/8_mute.v            512b5dbac34eceed  same              same
mute/flow/lanes1/8_mute.gds          9ea1f217ef465aad  same              same
satseen/flow/lanes1/prec_slice.v     9560446f1e49eaee  same              same
satseen/flow/lanes1/eco_edits.tcl    1a5a256fd2d04306  same              same
satseen/flow/lanes1/spare_edits.tcl  a6bfff64c97bda55  same              same
satseen/flow/lanes1/9_1_satseen.odb  9f9cce12fbfefa2c  same              same
satseen/flow/lanes1/9_satseen.odb    e5f1158568fd6f3d  same              same
satseen/flow/lanes1/9_satseen.def    35d5bbf420c1d4d2  same              same
satseen/flow/lanes1/9_satseen.v      ed821b93e8c255fd  same              same
satseen/flow/lanes1/9_satseen.gds    ff1a04a7944233f3  same              same
handoff/prec_slice.gds               ff1a04a7944233f3  same              same
handoff/prec_slice.v                 ed821b93e8c255fd  same              same
handoff/prec_slice.lef               2ca534af0f65fe30  same              same
handoff/prec_slice.pins              f48b09dc5e63307b  same              same
handoff/prec_slice_SS.lib            0c24b9aaf3c189a4  same              same
handoff/prec_slice_TT.lib            1c2262fc4a964abb  same              same
handoff/prec_slice_FF.lib            4971513c6191ccf2  same              same
handoff/prec_slice_SS.spef           ae06871a139c748a  same              same
handoff/prec_slice_TT.spef           ae06871a139c748a  same              same
handoff/prec_slice_FF.spef           ae06871a139c748a  same              same
handoff/prec_slice_func_SS.sdc       5f2c84f74a9819ae  same              same
handoff/prec_slice_func_TT.sdc       d341c6438b2ef1b8  same              same
handoff/prec_slice_func_FF.sdc       60b23d261b37db5d  same              same
handoff/prec_slice_shift_SS.sdc      10762497ac03737d  same              same
handoff/prec_slice_shift_TT.sdc      90bbb2aea64536c5  same              same
handoff/prec_slice_shift_FF.sdc      b86f38d238b050b2  same              same
===================================  ================  ================  ================

The committed views (LEF, Liberty, pins) equal both builds' byte for byte.

Release 1.1
===========

Release 1.1 is release 1.0.1's routed database with the first ECO, the
per-beam output mute (runs/eco_mute.rst). It is signed off as two levels by
one ``make signoff``: prec_slice, the frozen design that make still builds
from rtl/ exactly as released, and prec_slice_mute, the ECO database that
ships.

What changed
------------

- BEAM_MUTE (0x038, bits [7:0], one bit a beam) mutes beams. Every output of
  a muted beam leaves with i, q and sat cleared, and SAT_COUNT does not count
  it. A write accepted at core_clk edge A applies to outputs that enter the
  output register at A + 2 or later, which is the transfer at A + 3 with
  prec_out_ready high. An output already waiting under back-pressure keeps
  the data it entered with, so prec_out_data holds still while
  prec_out_valid is high. This rule is the specification's
  (doc/interface.rst, Beam mute, and doc/design_review.rst, ECO1).
- The gate that clears sat, i and q sits after the output register, fed by
  the data flops and one new flop (muted_q) that loads each entry's mute bit
  beside the read. prec_out_data is therefore one gate away from its flops on
  31 bits (doc/design_review.rst, ECO9, and doc/bus_plan.rst).
- The RTL, model and testbench changes are eco/beam_mute.patch, which make
  applies to a copy under build/mute/src. runs/eco_mute.rst gives the ECO's
  cell counts, rerouted nets and run time against their goals.
- The hand-off views in views/ are built from the ECO database.

Release build
-------------

A clean clone of 0431ae0, with an empty build folder and an empty HOME, ran
``make signoff THREADS=7 SIGNOFF_ARGS=--record`` in 110 minutes. It
ended::

   SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prec_slice_mute: 30 passed; not applicable: antenna, levels, faults, record

The project's checks of both layouts passed: clock report, scan shift, pin order, bus plan, Vt mix and
four-state reset on each level, and the floorplan check on prec_slice's
placement (13 checks). Then, on the same
build::

   signoff run signoff/prec_slice.toml --release -j 6 --out build/signoff/release_prec_slice
   SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/prec_slice_mute.toml --release -j 8 --out build/signoff/release_prec_slice_mute
   SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, levels, faults

No stage was rebuilt by hand and nothing was committed or changed during the
runs. runs/signoff.csv is the file that the run recorded, and signoff/pending
was empty. CI (.ci/run, ``make test``, with the ECO level's lock, design and
bench) passed on a clean clone of 8c5619a in 16 minutes.

Repeatability
-------------

The release build's flow stages of prec_slice gave the same hashes as release
1.0.1's two builds (table below). Its ECO stages and views were compared with
the development build folder, in which the flow stages come from release
1.0.1's clean build A and the ECO stages were rebuilt by make with the
scripts of 8c5619a (the route stage twice, with the same bytes each time).
Two clean builds of 8c5619a, the commit before, were started side by side
and stopped when the goal on rerouted nets was redefined (runs/eco_mute.rst),
so the release build is the only clean build of its commit.

First 16 hex digits of SHA-256, from ``make stage-hashes``. The flow stages of
prec_slice equal release 1.0.1's (runs/release.rst below, builds A and B).

===============  =======================  ================  ================
stage            file                     release build     development
===============  =======================  ================  ================
synth            prec_slice.v             c24ea47ce7ef8e4d  (1.0.1 build A)
floorplan        2_floorplan.odb          c8e5e516f53219fe  (1.0.1 build A)
scan             3_scan.odb               abc3730681bd9c25  (1.0.1 build A)
place            4_place.odb              a35559071ef19ad0  (1.0.1 build A)
cts              5_1_cts.odb              8b7b04c58c10b115  (1.0.1 build A)
cts_repair       5_cts.odb                1a0d8a9a8870a2a0  (1.0.1 build A)
groute           5_groute.odb             af665d55d7c40f3f  (1.0.1 build A)
droute           6_final.odb              00be11da5ecd7d97  (1.0.1 build A)
eco              7_eco.odb                a0c9d739a7b205bb  (1.0.1 build A)
gds              7_eco.gds                7365ad26b82a8d74  (1.0.1 build A)
mute-synth       prec_slice.v (copy)      10108299aabfb17e  10108299aabfb17e
mute-patch       eco_edits.tcl            23d4b9aaa40be85b  23d4b9aaa40be85b
mute-eco         8_1_mute.odb             3a7ff6db32000304  3a7ff6db32000304
mute-eco         8_mute.odb               f75a5c519507302b  f75a5c519507302b
mute-eco         8_mute.def               c78032412e681bd8  c78032412e681bd8
mute-eco         8_mute.v                 b10f851771cbc045  b10f851771cbc045
mute-gds         8_mute.gds               4ed509bb1a365aaf  4ed509bb1a365aaf
hand-off view    prec_slice.gds           4ed509bb1a365aaf  4ed509bb1a365aaf
hand-off view    prec_slice.v             b10f851771cbc045  b10f851771cbc045
hand-off view    SPEF (all three)         00976b9abe386a08  00976b9abe386a08
hand-off view    func SDC SS / TT / FF    5cecfc5ae029d78f  5cecfc5ae029d78f
                                          e099acca223275c7  e099acca223275c7
                                          6c6ced1ff65cd6ad  6c6ced1ff65cd6ad
hand-off view    shift SDC SS / TT / FF   409dd8617bf9f2d2  409dd8617bf9f2d2
                                          6573bd33e8c80ed4  6573bd33e8c80ed4
                                          5c5c2abe5e06f5ec  5c5c2abe5e06f5ec
hand-off view    prec_slice.lef           e946ff8ce28e48ff  e946ff8ce28e48ff
hand-off view    Liberty SS / TT / FF     127c95c340048d2d  127c95c340048d2d
                                          10c693f262c4324a  10c693f262c4324a
                                          fb489ba294948a69  fb489ba294948a69
hand-off view    prec_slice.pins          3b94b0d660ea8769  3b94b0d660ea8769
===============  =======================  ================  ================

The committed views (LEF, Liberty, pins) equal both builds' byte for byte.

Release 1.0.1
=============

Release 1.0 (commit 77379e2) was signed off on a build that had been rebuilt
from the ECO stage after a fix and run again after its views were committed.
A clean build of its commit later ended::

   SIGNOFF FAIL prec_slice (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults

rebuilt failed because synthesis did not repeat (runs/repeatable_build.rst),
and electrical because two cloned clock gates kept an SE driver 135 um away
(0.374 ns of slew against 0.32). Release 1.0.1 changes only the flow: a scan
enable tree in the clock tree stage, internal buses left whole in synthesis,
no dates in the GDS and the SPEF view, and an ECO stage that fails on any
violation left.

Development builds
------------------

Two clean clones of 3fa4cfa were built side by side. Synthesis, floorplan,
scan and placement gave equal results, and detailed routing failed in both
with one marker::

   violation type: Short
   	srcs: obstruction:  net:scan_enable_leaf_977_out
   	bbox = (82.0440, 90.5170) - (82.0620, 90.5570) on Layer M3

The leaf sat at the corridor's east edge and drove 24 station flops over seven
rows, so its net had to run north to south inside the corridor, where M3 is
blocked outside the station rows. Station flops now get one leaf a row from
the corridor's west edge, as the clock tree gives them (02d1f17). Both clones
were brought to that commit and continued from the tree stage. Every stage
result and view was equal in the two, sign-off passed every check but
rebuilt (the Liberty views of release 1.0 were still committed) and the
project's checks passed. The views of that build were committed as d51a5f4, the commit of release
1.0.1.

The ECO stage's failure was seen once on a bad input. The driver of the
widest data net of release 1.0's final database was downsized to BUFx2 by
tests/eco_fault/weaken_driver.tcl, and the shift pass run on it::

   weaken_driver: place6955 (BUFx6f_ASAP7_75t_R) on net6955, fanout 75, now BUFx2_ASAP7_75t_R
   7_eco: before, worst hold 4.2 ps, worst setup 7358.0 ps, 76 slew or capacitance violations
   7_eco: left in shift: electrical _47085_/A -55.19
   7_eco: FAIL, 152 violations named above remain

with exit status 1: 76 slew violations named in shift and the same 76 in
func. On release 1.0's database itself the pass ended ``no setup, hold, slew
or capacitance violation left``.

Release builds
--------------

Two clean clones of d51a5f4, build A and build B, each with an empty build
folder and an empty HOME, ran side by side::

   make signoff THREADS=6 SIGNOFF_ARGS=--record

Build A is the release run. Both ended::

   SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed in both: clock report, scan shift (8 chains,
256 bits each), pin order (return link aligned, window x 57.120 to
87.776 um on both edges), floorplan, Vt mix (0.2% SLVT placed, 1.4% in the
final layout), bus plan and the four-state reset check (360 passed, 0
failed). rebuilt passed in both against the committed views, without
``make handoff-views``, and the committed views equal build A's byte for
byte. The two runs wrote the same runs/signoff.csv. Then,
on build A::

   signoff run signoff/prec_slice.toml --release -j 6 --out build/signoff/release

ended::

   SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, levels, faults

No stage was rebuilt by hand and nothing was committed or changed during the
runs. Build A took 70.7 minutes and build B 72.5 minutes from the clone to the
end of the project's checks, sign-off included.

The ECO stage repaired what the routed wires had cost (the shift pass found
nothing to do)::

   7_1_eco: before, worst hold -3.1 ps, worst setup -33.2 ps, 0 slew or capacitance violations
   7_1_eco: 34 cells added, 4 resized or moved, 82 nets to route again
   7_1_eco: after, worst hold 4.1 ps, worst setup 12.2 ps, 0 slew or capacitance violations
   7_1_eco: no setup, hold, slew or capacitance violation left
   7_eco: nothing to repair
   7_eco: no setup, hold, slew or capacitance violation left

Stage times in build A: synthesis 51 s, placement 334 s, clock and scan
enable trees 87 s, repair on the tree 92 s and 40 s in shift, global route
246 s, detailed route 692 s, ECO 568 s (func) and 80 s (shift), GDS 41 s,
final reports 62 s, hand-off views 219 s.

Stage hashes
------------

``make stage-hashes`` in each build, the first 16 hex digits of each SHA-256.
7_1_eco and 7_eco are the same database because the shift pass had nothing
to repair. The three SPEF views are one extraction.

===============  =======================  ================  ================
stage            file                     build A           build B
===============  =======================  ================  ================
synth            prec_slice.v             c24ea47ce7ef8e4d  c24ea47ce7ef8e4d
floorplan        2_floorplan.odb          c8e5e516f53219fe  c8e5e516f53219fe
scan             3_scan.odb               abc3730681bd9c25  abc3730681bd9c25
place            4_place.odb              a35559071ef19ad0  a35559071ef19ad0
cts              5_1_cts.odb              8b7b04c58c10b115  8b7b04c58c10b115
cts_repair       5_cts.odb                1a0d8a9a8870a2a0  1a0d8a9a8870a2a0
groute           5_groute.odb             af665d55d7c40f3f  af665d55d7c40f3f
droute           5_route.odb              3145d8ddc48fdf16  3145d8ddc48fdf16
droute, filled   6_final.odb              00be11da5ecd7d97  00be11da5ecd7d97
droute, filled   6_final.def              092ec55d40608f7c  092ec55d40608f7c
eco, func pass   7_1_eco.odb              a0c9d739a7b205bb  a0c9d739a7b205bb
eco, func pass   7_1_eco.def              994a9997d6eb2ef9  994a9997d6eb2ef9
eco, shift pass  7_eco.odb                a0c9d739a7b205bb  a0c9d739a7b205bb
eco, shift pass  7_eco.def                994a9997d6eb2ef9  994a9997d6eb2ef9
eco, shift pass  7_eco.v                  9005f83f009f8074  9005f83f009f8074
gds              7_eco.gds                7365ad26b82a8d74  7365ad26b82a8d74
hand-off view    prec_slice.gds           7365ad26b82a8d74  7365ad26b82a8d74
hand-off view    prec_slice.v             9005f83f009f8074  9005f83f009f8074
hand-off view    prec_slice_SS.spef       cf11422eca9fc9d8  cf11422eca9fc9d8
hand-off view    prec_slice_TT.spef       cf11422eca9fc9d8  cf11422eca9fc9d8
hand-off view    prec_slice_FF.spef       cf11422eca9fc9d8  cf11422eca9fc9d8
hand-off view    prec_slice_func_SS.sdc   e73e7443626e9bad  e73e7443626e9bad
hand-off view    prec_slice_func_TT.sdc   7a3036e7d3644638  7a3036e7d3644638
hand-off view    prec_slice_func_FF.sdc   857de56a6880ea8d  857de56a6880ea8d
hand-off view    prec_slice_shift_SS.sdc  b73921f90f96dbe9  b73921f90f96dbe9
hand-off view    prec_slice_shift_TT.sdc  ba578cd077197a5a  ba578cd077197a5a
hand-off view    prec_slice_shift_FF.sdc  0c6d68a86e329a28  0c6d68a86e329a28
hand-off view    prec_slice.lef           3a539f6a3b2c2b3b  3a539f6a3b2c2b3b
hand-off view    prec_slice_SS.lib        b4e80653b50a8ca3  b4e80653b50a8ca3
hand-off view    prec_slice_TT.lib        73f2d13353d9f20b  73f2d13353d9f20b
hand-off view    prec_slice_FF.lib        eed7881f066bae11  eed7881f066bae11
hand-off view    prec_slice.pins          7a2db5be53052fab  7a2db5be53052fab
===============  =======================  ================  ================

Main figures
------------

The sign-off command's figures, estimates where they rest on the macro
models.

==========================  ===================================================
item                        result
==========================  ===================================================
setup, worst                +12.0 ps (func SS); +148.5 ps TT, +211.0 ps FF
hold, worst                 +4.1 ps at FF, func and shift
port skew, core_clk         20.5 ps SS, 14.2 ps TT, 12.7 ps FF (818 registers)
clock-pin slew, TT          40.2 ps of 60
mean clock arrival, SS      core_clk 326 ps, axi_clk 342 ps
worst slew                  282 ps of 320 at SS (an SI pin)
static IR drop              1.51% VDD, 1.70% VSS at 162.3 mW
placed cells, utilization   57,726, 50.9%
wire length                 378.0 mm, 0 router violations, drc and lvs pass
return link on M5/M7        87% of 47.1 mm
==========================  ===================================================

Against release 1.0 the routed design has 657 more cells. The scan enable
tree's 392 cells take the place of the 150 buffers that placement had put on
scan_en. The synthesized netlist has the same 51,396 cells (sign-off's count)
as before, with other net names, and the rest comes from the repairs of the
placement that followed from it. Setup slack fell from +15.2 to +12.0 ps, and
the worst hold rose from +1.3 to +4.1 ps.
