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

The head of main is not signed off, and release 1.2 below stays the block
that ships, because the bus plan fails on every level and prec_slice_satseen
has not been signed off in a clean build of the head.

A clean clone of a9dc6f1, with an empty build folder and an empty HOME, ran
`make signoff THREADS=7 SIGNOFF_ARGS=--record`. Its first two sign-off runs
ended

```
SIGNOFF PASS prec_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
SIGNOFF PASS prec_slice_mute: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
```

and their rows in runs/signoff.csv come from it. The clone had no lock
folder beside it, so lock was not applicable there; `signoff lock` passes at
the head. Every stage of both levels, from synthesis to 8_mute.gds, has the
same hash as in the development build. The build's metal-only level carried
the patch that sign-off's equiv and rtl checks fail (below), and its run
ended `SIGNOFF FAIL prec_slice_satseen (not signed off): 28 passed; failed:
equiv, rtl`, so its record rows were not committed. `make signoff` exited
with status 2, with that run and the bus plan of each level failing. The
head's metal-only patch (0ebaeed) was signed off in the development build,
whose other stages equal the clean build's:

```
SIGNOFF FAIL prec_slice_satseen (not signed off): 31 passed; failed: record; not applicable: antenna, levels
```

The record check failed only against release 1.2's rows (synthesized cells
and cell area), since that run did not use --record; the row stands in
signoff/pending.

After the release the stream buffers' RTL changed to mend two faults that
showed after a core reset in mid-traffic (runs/core_reset_recovery.rst). A
leftover start-of-frame symbol of a vector split by the reset started a
frame after the host had read the frame count, so every later channel set
was stale, and a complete vector behind L incomplete vectors waited about
3 L cycles (223 cycles at the allowed lead of 56, against a bound of 84).
From a core reset until the first complete vector, the stream buffers now
drop every head older than the newest with the symbols behind it in one
step, and none of them starts a frame (doc/interface.rst, Symbols in). The
bench's resets run tests both faults. It failed on the RTL before the mend
and passes after it, with 60 cycles for the first complete vector behind 2
to 56 incomplete ones.

The frozen flow built prec_slice again from the mended RTL, and both ECOs
were applied again on it by their own scripts. The beam mute's scripts had
to change before it routed clean and met timing on the new base
(runs/eco_mute.rst, On the recovery base). The incremental router kept the
wires of start nets that run over the new cells on M2 and held 216 markers
against them, so every such start net is now routed again with the touched
nets. The new cells sit at the mean of their nets, settled in twenty passes,
instead of being spread out of half-full bins, which had sent the mask lookup
into u_out.muted_q back and forth across 40 um. Func hold of the new logic is
repaired with 25 ps more uncertainty from core_clk to axi_clk, and after
routing the gates of func setup paths within 10 ps move to SLVT in place.
The metal-only ECO's patch first took a layout net that equals the wanted
value except while SAT_COUNT is saturated, and sign-off's equiv and rtl
checks failed on it. eco_patch.py now adds mostly-one and mostly-zero
patterns to its even ones, which left the beam mute's patch unchanged and
mended the metal-only one (runs/eco_satseen.rst, On the recovery base). Both
ECOs are still needed on the new base, so no script or patch of them has
left the build.

The bus-plan check now lists every long bus of the layout as placed and
fails on 10 of 24 (doc/bus_plan.rst), and CI also runs `signoff run
--early` on the synthesized netlist of each ECO level. The documents were
corrected on reset edges, the two-lane rate, late sets, register bits,
STATUS after a core reset, writes inside an AXI reset, the first buffer and
set, when the engine takes a set, engine busy and the flush word.

Figures of the clean build of a9dc6f1 (prec_slice, prec_slice_mute) and of
the development build at 0ebaeed (prec_slice_satseen), LANES = 1, from each
level's sign-off run and the project's checks:

| target | requirement | prec_slice | prec_slice_mute | prec_slice_satseen | status |
|---|---|---|---|---|---|
| setup | core_clk 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | met in func and shift at SS, TT and FF, worst +5.7 ps (func SS) | met, worst +11.8 ps (func SS) | met, worst +11.8 ps (func SS) | closed |
| hold | SS, TT and FF, 8 ps uncertainty | met, worst +3.2 ps (FF) | met, worst +3.2 ps (FF) | met, worst +3.2 ps (FF) | closed |
| clock skew at port registers | within 50 ps of the mean arrival | 28.6 ps | 27.5 ps | 27.5 ps | closed |
| clock-pin slew | 60 ps at TT | 34.7 ps | 34.7 ps | 34.7 ps | closed |
| slew, capacitance | Liberty and SDC limits | electrical check passes | passes | passes | closed |
| latency | at most 84 cycles | 64 worst vector, 60 behind incomplete vectors after a core reset | 64 | 64 | closed |
| throughput | at least 500 beam-symbols per kcycle | 500 | 500, also with a mask set | 500 | closed |
| size | about 50,000 cells (estimate) | 53,429 synthesized, 61,705 placed | 54,110 synthesized (patched copy), 62,438 placed | 53,886 synthesized (both patches), 62,438 placed | closed |
| outline | fixed at RTL freeze at 46% starting utilization, die area at most 27,491 um2 | the same die and core; the synthesized netlist now fills 46.7% of the core (45.9% at RTL freeze), 52.5% as placed | 52.8% | 52.8% | closed |
| static IR drop | at most 3% per rail | 1.70% at 162.9 mW | 1.70% at 163.0 mW | 1.70% at 163.0 mW | closed |
| DRC, LVS | no error beyond a stock block's | 0 router violations, drc and lvs pass | the same | the same | closed |
| Vt mix | SLVT at most 25% of cells | 2.0% | 2.1% | 2.1% | closed |
| project checks | clock report, scan shift, pin order, four-state reset, floorplan | pass (8 chains shift 256 bits each, 360 of 360 four-state checks) | pass | pass | closed |
| bus plan | every long bus on its planned layers | 10 of 24 long buses below their layer share | the same 10 | the same 10 | open |
| testbench | lines and branches at least 90%, mutants at least 85% and 70% | lines and branches 100%, mutants 27 of 30 (90%) and 20 of 20 (100%), the same 3 survivors | the same, 10 of 10 faults caught | the same, 9 of 9 faults caught | closed |
| ECO size | beam mute at most 1,580 cells added and 1,200 start nets routed again; metal-only no cell and at most 32 nets | n/a | 849 cells, 1,123 start nets | 0 cells, 18 nets | closed |
| equivalence | final netlist equal to the synthesized copy and the RTL | equiv and rtl pass | pass | pass with the head's patch | closed |
| record | sign-off figures recorded | rows of the clean build | rows of the clean build | release 1.2's rows | open |

## Release 1.2

Release 1.2 is commit 0ff6eaa, built and signed off as three levels, each a
routed layout of the same die:

- prec_slice, the frozen design that make builds from rtl/, now with 944
  spare cells in 47 islands (runs/spare_cells.rst);
- prec_slice_mute, that layout with the beam mute (register BEAM_MUTE,
  doc/interface.rst, Beam mute) applied as a functional ECO by its own
  scripts (runs/eco_mute.rst);
- prec_slice_satseen, the block that ships and the source of views/: the
  beam mute's layout with a metal-only ECO on the spare cells, STATUS[16]
  SAT_SEEN and CONFIG[19:16] METAL_REV (doc/interface.rst,
  runs/eco_satseen.rst). No cell was added, removed, moved or resized, and 16
  nets were routed again.

The release build, a clean checkout of 0ff6eaa built by `make signoff
SIGNOFF_ARGS=--record` (200 minutes, exit status 0, the project's 20 checks
passing), ended:

```
SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
SIGNOFF PASS prec_slice_mute: 30 passed; not applicable: antenna, rebuilt, levels, record
SIGNOFF PASS prec_slice_satseen: 30 passed; not applicable: antenna, levels, faults, record
```

Then, on the same build, `signoff run` with `--release` of each level (two
side by side at -j 7, prec_slice's at -j 3) ended:

```
SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS prec_slice_satseen: 31 passed; not applicable: antenna, levels, faults
```

with the faults check passing 4 of 4 at prec_slice and 14 of 14 at
prec_slice_mute, and the record check passing against runs/signoff.csv.
Release 1.2 is signed off. runs/release.rst records this build, the second
clean build that gave the same hash at every stage and view, what changed
in 1.2 and the earlier releases.

Four later commits change the bench (each test in a process of its own, so
that it builds in under a minute: runs/bench_build.rst), the beam mute ECO's
route judgement (each mode and corner alone), the bus-plan rule for the mute
gate, and the faults of the ECO levels (15 at prec_slice_mute, 14 at
prec_slice_satseen), but no RTL, layout or view; runs/release.rst (After
release 1.2) lists them. A clean checkout of the last, 94eaa69, built by
`make signoff` with an empty build folder and an empty HOME (122 minutes,
exit status 0, the project's checks passing), gave the same hash at every
stage and view as the release build. It ended as below, and `signoff run`
with `--release` of each level on that build then ended as in the last
three lines:

```
SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS prec_slice_satseen: 32 passed; not applicable: antenna, levels
SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS prec_slice_satseen: 32 passed; not applicable: antenna, levels
```

## Targets and results at release 1.2

Every result comes from the release build of 0ff6eaa (LANES = 1), from the
sign-off run of its level or the project's checks in that build; the clean
build of 94eaa69 gave the same layouts and views, and its record checks
passed against the same figures.
runs/timing.rst, runs/timing_mute.rst and runs/timing_satseen.rst give the
timing at every corner. The drop counts each macro's power from both its
Liberty view and the specification's full-load estimate, so it is pessimistic
(doc/plan.rst, Power grid). Every figure that rests on the abstract SRAM
models (their timing and power) is an estimate.

| target | requirement | prec_slice | prec_slice_mute | prec_slice_satseen (ships) | status |
|---|---|---|---|---|---|
| setup | core_clk 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met at SS, TT and FF in func and shift, worst +10.6 ps (func SS) | met, worst +10.6 ps (func SS) | met, worst +10.6 ps (func SS) | closed |
| hold | SS, TT and FF in func and shift, 8 ps uncertainty | met, worst +3.9 ps (shift FF) | met, worst +4.3 ps (func FF) | met, worst +4.1 ps (func FF) | closed |
| clock skew at port registers | within 50 ps of the mean arrival (ASAP7) | core_clk 13.3 ps at SS (818 registers), axi_clk 7.3 ps | core_clk 15.1 ps at SS (819 registers) | core_clk 15.2 ps at SS (819 registers) | closed |
| clock-pin slew | 60 ps at TT | 39.0 ps worst of 6,870 clock pins | 39.6 ps worst | 39.6 ps worst of 6,887 clock pins | closed |
| slew, capacitance, fanout | Liberty and SDC limits | electrical check passes in both modes, worst slew 273 ps of 320 at SS | electrical check passes in both modes | electrical check passes in both modes | closed |
| port budgets | sym_in 400 ps, prec_out 500 ps, chan_in 550 ps, s_axi 900 ps, rtn 450 ps | in the constraints, sdc and constrained checks pass | the same | the same | closed |
| throughput | at least 500 beam-symbols per kcycle | 500 | 500, also with a mask set | 500 | closed |
| latency | at most 84 cycles | 64 worst vector | 64 worst vector | 64 worst vector | closed |
| return link | exactly 2 cycles | 2 (min and max) | 2 (min and max) | 2 (min and max) | closed |
| size | about 50,000 cells (estimate) | 51,396 synthesized, 58,699 in the final layout with 944 spare cells | 52,186 synthesized (patched copy), 59,423 in the layout | 52,154 synthesized (copy with both patches), 59,423 in the layout | closed |
| outline | fixed at RTL freeze, 3:2, 46% starting utilization, die area at most 27,491 um2 | die 202.014 by 136.080 um (27,490 um2), core 26,048 um2, 51.4% | the same die, 51.6% | the same die, 51.6% | closed |
| layers | signals M1 to M7, M8 and M9 supply only | routing check passes, no signal above M7 | the same | the same | closed |
| DRC, LVS | no error beyond a stock block's | 0 router violations, drc and lvs pass | the same | the same | closed |
| Vt mix | SLVT at most 25% of cells | 1.3% | 1.4% | 1.4% | closed |
| static IR drop | at most 3% per rail | 1.51% VDD, 1.72% VSS at 162.6 mW | 1.51% VDD, 1.72% VSS at 162.6 mW | 1.51% VDD, 1.72% VSS at 162.6 mW | closed |
| bus plan | every long bus on its planned layers | return link 87% on M5/M7, coefficient writes 77% on M4 to M6, `make bus-plan` passes | `make mute-bus-plan` passes | `make satseen-bus-plan` passes | passed under a rule that held four buses to every signal layer; open at the head (Status) |
| testbench | lines and branches at least 90%, mutants at least 85% (all) and 70% (control) | 12 runs pass, lines and branches 100%, mutants 27 of 30 (90%) and 20 of 20 (100%) | 12 runs with the mute run, the same coverage and mutants; 9 mute faults caught | 12 runs with the satseen cases, the same coverage and mutants | closed |
| late changes | spare cells for metal-only ECOs (plan: about 1.5%) | 944 in 47 islands (1.54%), on the scan chains | beam mute: 834 cells added, 110 start cells removed, 540 start nets routed again (at most 1,200) | metal-only: 0 cells added, removed, moved or resized, 16 nets routed again (at most 32) | closed |
| repeatable build | two clean builds give the same netlist, layout and views | every stage equal in both builds (runs/release.rst) | every stage equal | every stage and view equal | closed |
| hand-off | routed block, bus plan, pin-order file, timing at every corner | runs/timing.rst | runs/timing_mute.rst | views/ from this level and `make handoff`, runs/timing_satseen.rst | closed |

## Open and known weaknesses

- The beam mute ECO on the recovery base routes again 1,123 start nets by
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
- prec_slice_satseen at the head was signed off in a development build only.
  The clean build of a9dc6f1 built it with the earlier patch, on which
  equiv and rtl failed there too.
- The beam mute's route stage swaps the gates of func setup paths within
  10 ps at SS to SLVT in place, 49 gates in the clean build, start
  cells among them. The [frozen] table allows a start cell another flavour
  of its master, as it did for repair in release 1.1.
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
- A flow stage that fails after it has written its database (the ECO route
  stages judge the routed database after saving it) left that database in
  place in release 1.2's flow, so a second `make` took it as up to date. The
  commit after the release's records makes every failed recipe delete its
  target (`.DELETE_ON_ERROR`); no result of a passing build changes.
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
- CI took 1644 s on the release's records, above the 20 minutes aimed at,
  most of it in compiling the three levels' benches. Since f163cca the
  benches build in under a minute each; local runs of .ci/run on clean
  clones with an empty HOME, beside sign-off runs, passed in 624 s
  (12d1f26), 722 s (94eaa69), 824 s (e548ed0, with the early sign-off
  of both ECO levels) and 492 s (f55ccc3).
- Hold slack inside the block is 3.9 to 4.3 ps at FF in release 1.2 and
  3.2 ps at every level of the head. It has been timed only
  with the block alone, never flat inside a top. The sign-off tool's notes
  (`signoff help closing`, asap7 at 20,000 cells and more) found hold inside
  another block 4 to 6 ps worse in flat timing of its top than alone, and
  advise leaving that margin in the block; this block's margin is at the low
  end of it, so a top may see hold misses of up to about 2 ps inside it.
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
