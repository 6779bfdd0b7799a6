# prec_slice

prec_slice is the banded limited-cooperation precoder slice of a multibeam
satellite gateway modulator. One slice precodes a cluster of 8 adjacent beams
with regularized zero-forcing, `x = (HᴴH + αI)⁻¹ Hᴴ s`, using a banded LDL
factorization that is computed once a frame and applied by one lane of four
complex multiply-accumulators at one beam-symbol every two cycles. It is a flat
ASAP7 block at 1.0 GHz with 18 SRAM macros and a 320-bit return-link bus that
crosses it. A chip carries four slices.

![layout: macros grey, cells blue, return-link stations orange in the green corridor, M8 and M9 supply straps](runs/layout.png)

## Status

The block that ships is prec_slice_satseen as built from commit efba6d4,
the source of views/. One clean `make signoff` of efba6d4 gives SIGNOFF PASS
at all three levels. The design is not signed off as the requirements define
it, since the project's bus-plan check fails on every level: 10 of 24 long
buses run below their planned share of M4 to M7 (doc/bus_plan.rst), and that
miss stands in signoff/pending with its figures. It is not a release either:
`signoff run --release` on the same build fails its faults check at both ECO
levels (below).

A clean clone of efba6d4, with an empty build folder and an empty HOME, ran
`make signoff THREADS=7 SIGNOFF_ARGS=--record` in 104 minutes, with no stage
rebuilt by hand and nothing committed during the run. Its sign-off runs
ended

```
SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
SIGNOFF PASS prec_slice_mute: 30 passed; not applicable: antenna, rebuilt, levels, record
SIGNOFF PASS prec_slice_satseen: 31 passed; not applicable: antenna, levels, record
```

and runs/signoff.csv holds their rows. The project's checks of the three
layouts passed (clock report, scan shift, pin order, Vt mix and the
four-state reset check on each level, and the floorplan check), except the
bus plan, so `make signoff` exited with status 2.

Then, on the same build, `signoff run --release` of each level (the two ECO
levels side by side at -j 7, then prec_slice at -j 8) ended

```
SIGNOFF FAIL prec_slice_mute (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels
SIGNOFF FAIL prec_slice_satseen (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
SIGNOFF FAIL prec_slice (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
```

with the record check passing at each level. The faults that only a
release plants failed in three ways:

- The faults of the bus plan's own rules stopped with an error, since the
  bus-plan check fails without them: at both ECO levels the mute gate fed
  from outside out_merge and from another register of the output unit
  (13 of 15 faults passed at prec_slice_mute), and at prec_slice the vector
  register moved 100 um east. They follow the open bus plan.
- At prec_slice_satseen, the route stage's failure test weakens the driver of
  the widest buffered net to BUFx2, and on this layout that net (a fanout of
  67 within 28 um) stayed within the slew limit, so the route stage passed
  (11 of 14). Since 5a3cda9 that level's fault takes HB1xp67, and the route
  stage then failed as it must, with 69 slew or capacitance violations in
  each mode and corner, in a run by hand on a copy of this build. A
  `--release` run of this level from a clone of ba4c6da on this build's
  files then caught it (faults 12 of 14, the two bus-plan faults stopping
  as before); it is not a clean build of that commit.
- At prec_slice (3 of 5), the same weakened driver made the ECO stage's
  shift pass stop with an error in its hold repair (`RSZ-3017
  insertBufferBeforeLoad: Failed to insert buffer before load for load pin
  ...sum_re_q[2]$_DFF_P_/SI`), so the stage exited with status 1 without
  printing its verdict `7_eco: FAIL`. flow/eco.tcl inserts its delay cells
  at hold endpoints with `insert_buffer -load_pins` and does not catch that
  error. Mending it changes a flow stage's script, so that the layout must be
  built and signed off again; that is not done.

The three levels share one die:

- prec_slice, the frozen design that make builds from rtl/, with 944 spare
  cells in 47 islands (runs/spare_cells.rst). Its stream buffers recover
  from a core reset in mid-traffic: until the first complete vector they drop
  every head older than the newest with the symbols behind it, and none of
  those starts a frame (doc/interface.rst, Symbols in;
  runs/core_reset_recovery.rst).
- prec_slice_mute, that layout with the beam mute (register BEAM_MUTE,
  doc/interface.rst, Beam mute) applied as a functional ECO by its own
  scripts (runs/eco_mute.rst).
- prec_slice_satseen, the beam mute's layout with a metal-only ECO on the
  spare cells: STATUS[16] SAT_SEEN and CONFIG[19:16] METAL_REV
  (doc/interface.rst, runs/eco_satseen.rst).

Both ECOs are needed on this base, so every ECO script and patch in the tree
is part of the build. runs/release.rst records the builds of efba6d4 and
their repeatability, what changed since release 1.2, and the releases.
Release 1.2 (0ff6eaa), the last release, is superseded by efba6d4: after a
core reset in mid-traffic its stream buffers could start a frame from a
leftover start-of-frame symbol, which shifted the frame count for good, and
hold a complete vector for up to 223 cycles behind incomplete ones.

## Targets and results

Every result comes from the sign-off build of efba6d4 (LANES = 1), from the
sign-off run of its level or the project's checks in that build.
runs/timing.rst, runs/timing_mute.rst and runs/timing_satseen.rst give the
timing at every corner. The drop counts each macro's power from both its
Liberty view and the specification's full-load estimate, so it is pessimistic
(doc/plan.rst, Power grid). Every figure that rests on the abstract SRAM
models (their timing and power) is an estimate.

| target | requirement | prec_slice | prec_slice_mute | prec_slice_satseen (ships) | status |
|---|---|---|---|---|---|
| setup | core_clk 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met at SS, TT and FF in func and shift, worst +5.7 ps (func SS) | met, worst +11.8 ps (func SS) | met, worst +11.8 ps (func SS) | closed |
| hold | SS, TT and FF in func and shift, 8 ps uncertainty | met, worst +3.2 ps (func and shift FF) | met, worst +3.2 ps (func and shift FF) | met, worst +3.2 ps (func and shift FF) | closed |
| clock skew at port registers | within 50 ps of the mean arrival (ASAP7) | core_clk 28.6 ps at SS (818 registers), axi_clk 8.5 ps (357) | core_clk 27.5 ps (819), axi_clk 9.6 ps (365) | core_clk 27.5 ps (819), axi_clk 9.7 ps (365) | closed |
| clock-pin slew | 60 ps at TT | 34.7 ps worst of 6,981 clock pins | 34.7 ps worst of 6,998 | 34.7 ps worst of 6,998 | closed |
| slew, capacitance, fanout | Liberty and SDC limits | electrical check passes in both modes, worst slew 307 ps of 320 at SS | the same | the same | closed |
| port budgets | sym_in 400 ps, prec_out 500 ps, chan_in 550 ps, s_axi 900 ps, rtn 450 ps | in the constraints, sdc and constrained checks pass | the same | the same | closed |
| throughput | at least 500 beam-symbols per kcycle | 500 | 500, also with a mask set | 500 | closed |
| latency | at most 84 cycles | 64 worst vector; 60 for the first complete vector behind 2 to 56 incomplete ones after a core reset | 64 worst vector | 64 worst vector | closed |
| return link | exactly 2 cycles | 2 (min and max) | 2 (min and max) | 2 (min and max) | closed |
| size | about 50,000 cells (estimate) | 53,429 synthesized, 61,705 in the final layout with 944 spare cells | 54,110 synthesized (patched copy), 62,438 in the layout | 53,886 synthesized (copy with both patches), 62,438 in the layout | closed |
| outline | fixed at RTL freeze, 3:2, 46% starting utilization, die area at most 27,491 um2 | die 202.014 by 136.080 um (27,490 um2), core 26,048 um2; the synthesized netlist fills 46.7% of the core (45.9% at RTL freeze), the final layout 52.5% (cells, taps and macros) | the same die, 52.8% | the same die, 52.8% | closed |
| layers | signals M1 to M7, M8 and M9 supply only | routing check passes, no signal above M7 | the same | the same | closed |
| DRC, LVS | no error beyond a stock block's | 0 router violations, drc and lvs pass | the same | the same | closed |
| Vt mix | SLVT at most 25% of cells | 2.0% | 2.1% | 2.1% | closed |
| static IR drop | at most 3% per rail | 1.51% VDD, 1.70% VSS at 162.9 mW | 1.51% VDD, 1.70% VSS at 163.0 mW | 1.51% VDD, 1.70% VSS at 163.0 mW | closed |
| bus plan | every long bus on its planned layers | 14 of 24 long buses on their layers, the return link 87% of 47.2 mm on M5/M7; 10 below their share (signoff/pending) | the same 10 below | the same 10 below | open |
| testbench | lines and branches at least 90%, mutants at least 85% (all) and 70% (control) | bench check passes, lines and branches 100%, mutants 27 of 30 (90%) and 20 of 20 (100%), 1 fault caught | the same coverage and mutants, 10 of 10 faults caught | the same coverage and mutants, 9 of 9 faults caught | closed |
| late changes | spare cells for metal-only ECOs (plan: about 1.5%) | 944 in 47 islands, on the scan chains | beam mute: 849 cells added, 116 start cells removed, 1,123 start nets routed again (at most 1,580 and 1,200) | metal-only: 0 cells added, removed, moved or resized, 18 nets routed again (at most 32) | closed |
| equivalence | final netlist equal to the synthesized copy and to the RTL | equiv and rtl pass | the same | the same | closed |
| repeatable build | two clean builds give the same netlist, layout and views | every stage and view equal in the sign-off build and a second clean build of efba6d4 (runs/release.rst) | the same | the same | closed |
| hand-off | routed block, bus plan, pin-order file, timing at every corner | runs/timing.rst | runs/timing_mute.rst | views/ from this level and `make handoff`, runs/timing_satseen.rst | closed |
| record | sign-off figures recorded | rows of the sign-off build in runs/signoff.csv | the same | the same | closed |

## Open and known weaknesses

- The beam mute ECO routes again 1,123 start nets by
  signoff's count, close to its goal of 1,200: 645 of them only because
  their M2 wires cross a new cell, which the incremental router cannot
  clear otherwise. Clock nets are left out of that rule, and no marker
  remained on them in the runs so far.
- The 25 ps added to the core_clk to axi_clk hold uncertainty for the beam
  mute's hold repair comes from one path's placed and routed slack
  (s_axi_rdata[6], +12.1 and -8.7 ps). The route judgement catches a path
  that needs more, but the scripts do not repair it after routing.
- eco_patch.py still decides by simulation which layout nets a patch may
  reuse. The added mostly-one and mostly-zero patterns reach full and empty
  counters, but a rarer difference could still pass it. Sign-off's equiv and
  rtl checks, which prove the final netlist, are what caught the last one.
- The beam mute's route stage swaps the gates of func setup paths within
  10 ps at SS to SLVT in place, 49 gates in the sign-off build, start
  cells among them. The [frozen] table allows a start cell another flavour
  of its master, as it did for repair in release 1.1.
- `signoff run --release` fails the faults check at every level (Status):
  the bus plan's own faults cannot be judged while the bus plan fails, the
  metal-only level's mended route fault (5a3cda9) has been judged only on
  the files of the build of efba6d4, and flow/eco.tcl's hold repair stops with RSZ-3017 on the weakened
  driver of prec_slice's ECO fault instead of printing its verdict.
- The bus plan is open. Ten long buses, most of them inside the lanes and
  the engine, run a third or more of their length on M2 and M3, below their
  planned share on M4 to M7. OpenROAD here sets routing layers for all
  signal nets at once, and a trial global route with less M2 and M3 capacity
  (adjustments 0.65 and 0.6 against 0.5 and 0.35) still left 7 below while
  setup TNS after repair went from -5.9 to -13.3 ns (runs/bus_layers.rst).
- Sign-off builds the bench at LANES = 1 only. The recovery tests and the
  two-lane workload check (N outputs in at most N + 8 cycles) passed at
  LANES = 2 in a bench built by hand with the parameter set to 2.
- Recovery with no newest head, which only heads spread beyond the sequence
  window can cause, is not tested. When no head is oldest, the stream
  buffers take every head as one vector, as they did before the mend. The
  allowed lead of 56 never reaches that case.
- A recovery discard adds its count to VEC_INCOMPLETE one a cycle, for up to
  63 cycles. A CLEAR_COUNTERS that acts within that time leaves the rest of
  the count in the counter. No test does that.
- The early sign-off of the two ECO levels in CI runs on each patched copy's
  synthesized netlist, so it judges their constraints but no taps.
- The recovery logic raised the synthesized netlist's share of the frozen
  core from 45.9% to 46.7%. The outline does not grow, so the floorplan check
  now holds the core to the RTL-freeze netlist that sized it and prints the
  present share beside it.
- The beam mute level's bench runs the return-link scenario inside the resets
  run (`+test=resets,rtn`) to fit sign-off's twelve runs, so its random
  stimulus differs from the frozen bench's rtn run.
- The metal-only level runs its new cases in the sat run
  (`+test=sat,satseen`). Only the sat, satseen, cross and mute runs saturate,
  so a core reset with SAT_SEEN set is tested only in test=satseen, and no
  test writes CLEAR_COUNTERS in the first three axi_clk edges of an AXI
  reset.
- The metal-only ECO routes for about ten minutes however small the change,
  since the router redoes pin access and two passes over the whole die. A
  quicker route that held the other nets as special wires broke M3 corner
  spacing (runs/eco_satseen.rst).
- Every axi_rst_n fall in the beam mute bench lies away from an axi_clk edge,
  so a fall close to an edge is not tested.
- `make signoff` runs at most two sign-off runs side by side at -j 7, since
  three ran out of memory on this 47 GB machine.
- CI aims at 20 minutes. Local runs of .ci/run on clean clones with an
  empty HOME passed in 824 s (e548ed0, the first with the early sign-off of
  both ECO levels) and 492 s (f55ccc3), each beside sign-off runs, and in
  479 s (ba4c6da) alone.
- Hold slack inside the block is 3.2 ps at FF at every level. It has been
  timed only
  with the block alone, never flat inside a top. The sign-off tool's notes
  (`signoff help closing`, asap7 at 20,000 cells and more) found hold inside
  another block 4 to 6 ps worse in flat timing of its top than alone, and
  advise leaving that margin in the block; this block's margin is at the low
  end of it, so a top may see hold misses of up to about 3 ps inside it.
  Raising it changes the base layout and is left to a later release.
- The macros are abstract models (fakeram, fakeregfile) with only a typical
  timing view, so their power, the drop and slack through them are estimates.
- Three mutants survive, analysed as not observable or allowed by the
  specification (runs/mutants.rst).
- The LEF and Liberty views have not been used at a top level, since none
  exists here.
- The project's clock report does not measure clock-pin slew, since the
  constraints set no limit for it. Sign-off's clocks check measures it at TT.

## Tools

The project needs the installed `signoff` command, which judges all three levels.
Only its verdict SIGNOFF PASS counts as signed off. It also needs Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, make,
Python 3, rsync and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
.ci/run stops if one of the tools or the platform is missing.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants` of prec_slice, the lock, design and bench checks of both ECO levels, the four-state reset check, the flow through placement, the floorplan and Vt-mix checks, and `signoff run --early` on the placed database and on each ECO level's synthesized copy (run with `make -j 3`, as CI does) |
| `make bench`, `make mute-bench`, `make mute-function` | sign-off lock, design and bench checks of prec_slice, and of the ECO level (with coverage and mutants in mute-function) |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make gds`, `make final` | flow stages, databases in build/flow/lanes1/, and a stage reruns when the content of its inputs changes |
| `make mute-src`, `make mute-synth`, `make mute-patch`, `make mute-eco`, `make mute-gds` | the ECO: patched copy in build/mute/src, its synthesis, the cell-level patch, the ECO on the released database and its GDS, in build/mute/flow/lanes1 (`make mute-frozen` writes signoff/prec_slice_mute.frozen.toml from the cells that the ECO removed) |
| `make signoff` | rebuild to GDS, apply both ECOs, build the hand-off views, run the full sign-off of prec_slice, prec_slice_mute and prec_slice_satseen and the project's checks of each layout (`SIGNOFF_ARGS=--record` or `--release` pass on) |
| `make clock-report`, `make scan-shift`, `make pin-order`, `make bus-plan`, `make final-vt-mix`, `make fourstate`, `make flow-check` | project checks of the final layout, the four-state reset simulation in Icarus, and the floorplan and Vt-mix checks on the placed database |
| `make mute-clock-report`, `make mute-scan-shift`, `make mute-pin-order`, `make mute-bus-plan`, `make mute-vt-mix`, `make mute-fourstate` | the same checks of the ECO layout and RTL |
| `make spares`, `make spare-picture` | the spare cell islands on the placed database (4_spare.odb), and runs/layout_spares.png with them marked |
| `make satseen-bench`, `make satseen-src`, `make satseen-synth`, `make satseen-patch`, `make satseen-eco`, `make satseen-gds`, `make satseen-picture` | the metal-only ECO: its bench, the copy with both patches in build/satseen/src, its synthesis, the patch mapped onto spare types, the ECO on the beam mute's routed database, its GDS, and runs/layout_satseen.png |
| `make satseen-clock-report`, `make satseen-scan-shift`, `make satseen-pin-order`, `make satseen-bus-plan`, `make satseen-vt-mix`, `make satseen-fourstate` | the same checks of the metal-only layout and RTL |
| `make handoff` | hand-off views of the metal-only ECO's database in build/handoff, and `make handoff-views` copies the committed ones into views/ |
| `make stage-hashes` | the hash of each stage's result and of each view, to compare two builds |
| `make picture`, `make mute-picture` | runs/layout.png from the final database, and runs/layout_mute.png with the ECO's added cells marked |
| `python3 scripts/timing_record.py --title TEXT`, `python3 model/prec_model.py --selftest` | the timing record of a sign-off run (runs/timing.rst), and the reference model's self-test |

The test command is `make test`, which CI runs through .ci/run. The goals are
judged by `make signoff`, since the die-area goal is measured on the layout.
build/ may be a link to a folder elsewhere, and every result is rebuilt from
the committed files. doc/ holds the design plan, the interface specification,
the design review (DR1 to DR26, ECO1 to ECO13, LC1 to LC4), the integration notes and the
bus plan, and runs/index.rst lists the run records.
