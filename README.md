# prec_slice

prec_slice is the banded limited-cooperation precoder slice of a multibeam
satellite gateway modulator. One slice precodes a cluster of 8 adjacent beams
with regularized zero-forcing, `x = (HᴴH + αI)⁻¹ Hᴴ s`, using a banded LDL
factorization that is computed once a frame and applied by one lane of four
complex multiply-accumulators at one beam-symbol every two cycles. It is a flat
ASAP7 block at 1.0 GHz with 18 SRAM macros and a 320-bit return-link bus that
crosses it. A chip carries four slices.

![layout: macros grey, cells blue, return-link stations orange in the green corridor, M8 and M9 supply straps](runs/layout.png)

## Release

The current release is 1.1, commit 0431ae0. It adds the first ECO, a
per-beam output mute (register BEAM_MUTE at 0x038, doc/interface.rst, Beam
mute), to release 1.0.1's routed block and is signed off as two levels.
prec_slice is the frozen design that make builds from rtl/ exactly as
released. prec_slice_mute is the same routed database with the ECO applied,
the block that ships and the source of views/. The release build, a clean
checkout of 0431ae0 built by `make signoff SIGNOFF_ARGS=--record` and then
judged with `--release` at each level, ended:

```
SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS prec_slice_mute: 30 passed; not applicable: antenna, levels, faults, record
SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, levels, faults
```

runs/release.rst records this build, what changed in 1.1 and the earlier
releases, and runs/eco_mute.rst records how the ECO is built and what it gave.

Release 1.2 is in progress on main and is not released yet. It adds 944 spare
cells in 47 islands to the base layout (runs/spare_cells.rst), applies the
beam mute again on the new base by its own scripts, and makes the first
metal-only change on the spares as a third level, prec_slice_satseen:
STATUS[16] SAT_SEEN and CONFIG[19:16] METAL_REV (doc/interface.rst,
runs/eco_satseen.rst). The hand-off views in views/ now come from
prec_slice_satseen. On a development build, prec_slice gave `SIGNOFF PASS
prec_slice: 29 passed`, prec_slice_mute passed 30 checks and failed only
record, whose figures moved with the new base (start nets routed again 540
against 571) and are recorded by the release build, and prec_slice_satseen
passed 30 checks (frozen base layers, 16 nets routed again, slack, DRC, LVS,
bench, coverage, mutants and the rest) and failed only record, since
runs/signoff.csv has no row for the new level until a run with --record. Two clean builds of 45b4ad5 side by
side gave the same hash at every stage and view as that development build
(runs/release.rst). The run with --record and the runs with --release are
still to come, so the table below still gives release 1.1's figures.

## Targets and results

Every result comes from the release build of 0431ae0 (LANES = 1), from the
sign-off run of its level or the project's checks in that build, unless the
row names another run. runs/timing_mute.rst and runs/timing.rst give the
timing at every corner. The drop counts each macro's power from both its
Liberty view and the specification's full-load estimate, so it is pessimistic
(doc/plan.rst, Power grid).

| target | requirement | prec_slice_mute (ships) | prec_slice (frozen) | status |
|---|---|---|---|---|
| setup | core_clk 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met at SS, TT and FF in func and shift, worst +2.8 ps (func SS) | met at SS, TT and FF in func and shift, worst +12.0 ps (func SS) | closed |
| hold | SS, TT and FF in func and shift, 8 ps uncertainty | met, worst +4.4 ps (func and shift FF) | met, worst +4.1 ps (func and shift FF) | closed |
| clock skew at port registers | within 50 ps of the mean arrival (ASAP7) | worst 19.6 ps (core_clk at SS) | core_clk 20.5 ps at SS, 14.2 ps at TT, 12.7 ps at FF (818 registers), axi_clk 6.1 ps at SS | closed |
| clock-pin slew | 60 ps at TT | 41.3 ps worst | 40.2 ps worst of 6,772 clock pins | closed |
| slew, capacitance, fanout | Liberty and SDC limits | electrical check passes in both modes | electrical check passes in both modes, worst slew 282 ps of 320 at SS, worst SE pin 132.9 ps (release 1.0.1, the same layout) | closed |
| port budgets | sym_in 400 ps, prec_out 500 ps, chan_in 550 ps, s_axi 900 ps, rtn 450 ps | in the constraints, sdc and constrained checks pass | in the constraints, sdc and constrained checks pass | closed |
| throughput | at least 500 beam-symbols per kcycle | 500 | 500 | closed |
| latency | at most 84 cycles | 64 worst vector | 64 worst vector | closed |
| return link | exactly 2 cycles | 2 (min and max) | 2 (min and max) | closed |
| size | about 50,000 cells (estimate) | 52,186 synthesized (patched copy), 58,441 placed | 51,396 synthesized, 57,726 placed | closed |
| outline | fixed at RTL freeze, 3:2, 46% starting utilization, die area at most 27,491 um2 | die 27,490 um2, 51.2% after the ECO | die 202.014 by 136.080 um (27,490 um2), core 197.694 by 131.760 um (26,048 um2), 45.9% at sizing, 50.9% placed | closed |
| layers | signals M1 to M7, M8 and M9 supply only | routing check passes, no signal above M7 | routing check passes, no signal above M7 | closed |
| DRC, LVS | no error beyond a stock block's | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | closed |
| Vt mix | SLVT at most 25% of cells | 1.5% | 1.4% | closed |
| static IR drop | at most 3% per rail | 1.70% worst rail at 162.4 mW | 1.51% VDD, 1.70% VSS at 162.3 mW | closed |
| bus plan | every long bus on its planned layers | return link 87% on M5/M7, coefficient writes 77% on M4 to M6, `make mute-bus-plan` passes | return link 87% on M5/M7, coefficient writes 77% on M4 to M6, `make bus-plan` passes | closed |
| testbench | lines and branches at least 90%, mutants at least 85% (all) and 70% (control) | 12 runs pass with the mute run, lines and branches 100%, mutants 27 of 30 and 20 of 20 | 12 runs pass, lines and branches 100%, mutants 27 of 30 (90%) and 20 of 20 (100%) | closed |
| repeatable build | two clean builds give the same netlist, layout and views | ECO stages and views equal to a development build (runs/release.rst) | stages equal to release 1.0.1's two clean builds (runs/release.rst) | closed |
| hand-off | routed block, bus plan, pin-order file, timing at both corners | views/ from the ECO database and `make handoff`, runs/timing_mute.rst | runs/timing.rst | closed |

## Open and known weaknesses

- Release 1.2 is not signed off yet. Its release build, `make signoff
  SIGNOFF_ARGS=--record` from a clean checkout of this commit and then
  `--release` at each level, records the figures of the record check at
  prec_slice_mute (start nets routed again 540 on the spare-cell base, 571 in
  release 1.1) and prec_slice_satseen (no row yet), and runs the release-only
  faults of the project's checks on the new layouts for the first time.

- The ECO level's bench runs the return-link scenario inside the resets run
  (`+test=resets,rtn`) to fit sign-off's twelve runs, so its random stimulus
  differs from the frozen bench's rtn run.
- The relaxed bus-plan rule (one gate after the register on precoded out)
  fails a gate fed from a register outside out_merge (a sign-off fault), but
  it accepts a gate fed from any out_merge register, such as the mask flop
  mute_core_q, not only from the output register and muted_q.
- Release 1.2's metal-only level runs its new cases in the sat run
  (`+test=sat,satseen`). Only the sat, satseen, cross and mute runs saturate,
  so a core reset with SAT_SEEN set is tested only in test=satseen, and no
  test writes CLEAR_COUNTERS in the first three axi_clk edges of an AXI
  reset.
- The metal-only ECO routes for about ten minutes however small the change,
  since the router redoes pin access and two passes over the whole die. A
  quicker route that held the other nets as special wires broke M3 corner
  spacing (runs/eco_satseen.rst).
- The beam mute ECO's own route judgement times both corners in one session,
  which hid a 9 ps hold miss on the metal-only level. The metal-only ECO now
  also judges each corner alone, as sign-off does. The beam mute's judgement
  was left as it is, and sign-off found no miss there.
- Sign-off drew one mutant of the mute logic (the register's write enable,
  caught). Nine faults of the mute logic now run in sign-off's faults check
  (runs/beam_mute_patch.rst). Every axi_rst_n fall in the bench lies away from
  an axi_clk edge, so a fall close to an edge is not tested.
- The macros are abstract models (fakeram, fakeregfile) with only a typical
  timing view, so their power, the drop and slack through them are estimates.
- Three mutants survive, analysed as not observable or allowed by the
  specification (runs/mutants.rst).
- The LEF and Liberty views have not been used at a top level, since none
  exists here.
- The project's clock report does not measure clock-pin slew, since the
  constraints set no limit for it. Sign-off's clocks check measures it at TT.

## Tools

The project needs the installed `signoff` command, which judges both levels.
Only its verdict SIGNOFF PASS counts as signed off. It also needs Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, make,
Python 3, rsync and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
.ci/run stops if one of the tools or the platform is missing.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants` of prec_slice, the lock, design and bench checks of both ECO levels, the four-state reset check, the flow through placement, the floorplan and Vt-mix checks, and `signoff run --early` on the placed database (run with `make -j 3`, as CI does) |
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
the design review (DR1 to DR26, ECO1 to ECO9), the integration notes and the
bus plan, and runs/index.rst lists the run records.
