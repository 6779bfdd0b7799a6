# prec_slice

prec_slice is the banded limited-cooperation precoder slice of a multibeam
satellite gateway modulator. One slice precodes a cluster of 8 adjacent beams
with regularized zero-forcing, `x = (HᴴH + αI)⁻¹ Hᴴ s`, using a banded LDL
factorization that is computed once a frame and applied by one lane of four
complex multiply-accumulators at one beam-symbol every two cycles. It is a flat
ASAP7 block at 1.0 GHz with 18 SRAM macros and a 320-bit return-link bus that
crosses it. A chip carries four slices.

![layout: macros grey, cells blue, return-link stations orange in the green corridor, M8 and M9 supply straps](runs/layout.png)

**Release 1.1, signed off at both levels.** Release 1.1 is release 1.0.1's routed block with
the first ECO, a per-beam output mute (register BEAM_MUTE at 0x038, doc/interface.rst,
Beam mute). It is signed off as two levels: prec_slice, the frozen design that
make still builds from rtl/ exactly as released, and prec_slice_mute, the same
routed database with the ECO applied, which is the block that ships and the
source of the hand-off views. The figures below come from commit 0431ae0, built
by `make signoff SIGNOFF_ARGS=--record` from a clean checkout (build/ empty,
HOME empty) and judged by the installed `signoff` command:

| level | verdict of make signoff | verdict with --release |
|---|---|---|
| prec_slice | `SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | `SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| prec_slice_mute | `SIGNOFF PASS prec_slice_mute: 30 passed; not applicable: antenna, levels, faults, record` | `SIGNOFF PASS prec_slice_mute: 31 passed; not applicable: antenna, levels, faults` |

The project's own checks of both layouts passed in the same run (clock
report, scan shift, pin order, bus plan, Vt mix and four-state reset on each,
and the floorplan check on the frozen level's placement). The ECO stages and
every view were equal byte for byte to a development build of the same
scripts, and the frozen level's stages to release 1.0.1's builds.
signoff/pending is empty. runs/eco_mute.rst records the ECO, runs/release.rst
the build with the hash of every stage, and runs/timing.rst and
runs/timing_mute.rst the timing of both levels at every corner. CI (.ci/run,
`make test`, now with the ECO level's lock, design and bench) passed on a
clean clone of 8c5619a in 16 minutes.

What changed in 1.1:

- BEAM_MUTE (0x038, bits [7:0], one bit a beam): every output of a muted beam
  leaves with i, q and sat cleared, and SAT_COUNT does not count it. A write
  accepted at core_clk edge A applies to outputs that enter the output
  register at A + 2 or later, which is the transfer at A + 3 with
  prec_out_ready high. An output already waiting under back-pressure keeps
  the data it entered with. That deviates from the requested rule (every
  output transferred at or after the switch follows the new value), which
  cannot hold without changing data while valid is high, and the
  specification's owner has to accept it (doc/design_review.rst, ECO1).
- The gate that clears sat, i and q sits after the output register, fed by the
  data flops and one new flop (muted_q) that loads each entry's mute bit
  beside the read. prec_out_data is therefore one gate away from its flops on
  31 bits (ECO9, doc/bus_plan.rst).
- The RTL, model and testbench changes are eco/beam_mute.patch, which make
  applies to a copy under build/mute/src. The ECO adds 834 cells to the
  released layout (goal at most 1,580, twice the 790 cells that synthesis of
  the copy adds) and removes 119. It moves no start cell, and routes 452 start
  nets again (571 start nets routed again or removed, goal at most 1,200).
  It takes 13.3 minutes against 38.9 for a full rebuild (runs/eco_mute.rst).
- The hand-off views in views/ are built from the ECO database.

![ECO layout: added cells in magenta](runs/layout_mute.png)

Release 1.0.1 (commit d51a5f4) was signed off from two clean builds that gave
the same bytes at every stage, with `SIGNOFF PASS prec_slice: 30 passed; not
applicable: frozen, antenna, levels, faults` under `--release`. Release 1.0
(commit 77379e2) passed in its own build, but a clean build of its commit did
not repeat synthesis and failed (runs/release.rst), which 1.0.1 fixed in the
flow only.

The outline was fixed at RTL freeze and never grows:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 197.694 | 131.760 | 26,048 |
| die | 202.014 | 136.080 | 27,490 |

## Targets and results

Every figure is from the release build of 0431ae0 (runs/release.rst). LANES = 1.
Where the two levels differ, the result gives the ECO level prec_slice_mute,
the block that ships, and then the frozen level prec_slice.
Every figure that rests on the abstract SRAM models (fakeram and fakeregfile
timing, and their power) is an estimate.

| target | requirement | result | status |
|---|---|---|---|
| setup | core_clk 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met at SS, TT and FF in func and shift; worst +2.8 ps (func SS); prec_slice +12.0 ps | closed |
| hold | SS, TT and FF in func and shift, 8 ps uncertainty | met at SS, TT and FF in func and shift; worst +4.4 ps (func and shift FF); prec_slice +4.1 ps | closed |
| clock skew at port registers | within 50 ps of the mean arrival (ASAP7) | worst 19.6 ps; prec_slice core_clk 20.5 ps at SS, 14.2 ps at TT, 12.7 ps at FF (818 registers), axi_clk 6.1 ps at SS | closed |
| clock-pin slew | 60 ps at TT | 41.3 ps worst; prec_slice 40.2 ps of 6,772 clock pins | closed |
| slew, capacitance, fanout | Liberty and SDC limits | electrical check passes in both modes at both levels; prec_slice worst slew 282 ps of 320 at SS, worst SE pin 132.9 ps | closed |
| port budgets | sym_in 400 ps, prec_out 500 ps, chan_in 550 ps, s_axi 900 ps, rtn 450 ps | in the constraints, sdc and constrained checks pass | closed |
| throughput | at least 500 beam-symbols per kcycle | 500 | closed |
| latency | at most 84 cycles | 64 worst vector | closed |
| return link | exactly 2 cycles | 2 (min and max) | closed |
| size | about 50,000 cells (estimate) | 52,186 synthesized (patched copy), 58,441 placed; prec_slice 51,396 and 57,726 | closed |
| outline | 3:2, 46% starting utilization, die area at most 27,491 um2 | die 27,490 um2, 45.9% at sizing, 51.2% after the ECO, 50.9% before | closed |
| layers | signals M1 to M7, M8 and M9 supply only | routing check passes, no signal above M7 | closed |
| DRC, LVS | no error beyond a stock block's | 0 router violations; drc and lvs pass | closed |
| Vt mix | SLVT at most 25% of cells | 1.5% after the ECO, 1.4% before | closed |
| static IR drop | at most 3% per rail | 1.70% worst rail at 162.4 mW (estimate, see Power); prec_slice 1.51% VDD, 1.70% VSS at 162.3 mW | closed |
| bus plan | every long bus on its planned layers | return link 87% on M5/M7, coefficient writes 77% on M4 to M6; `make bus-plan` and `make mute-bus-plan` pass | closed |
| repeatable build | two clean builds give the same netlist, layout and views | equal at every stage and in every view (runs/release.rst) | closed |
| hand-off | routed block, bus plan, pin-order file, timing at both corners | views/ from the ECO database and `make handoff`; runs/timing_mute.rst, runs/timing.rst | closed |

## Power

The sign-off power check of prec_slice reports 162.3 mW at TT on the sustained
workload (162.4 mW after the ECO), of which 141.9 mW is macro power. Its instance table shows where that comes
from: the macros' Liberty views carry internal power and leakage, 5.5 mW for
each fakeregfile and 2.8 mW for each fakeram at the workload's activity,
93.9 mW for the 18 macros. The check then adds the specification's full-load
estimates on top (4 mW for each 256x64, 3 mW for each 128x64 and 2 mW for each
64x64 macro, 48 mW in all). The static drop is therefore computed for a load
that counts each macro's power from both sources, so it is pessimistic, and
like every figure that rests on it, an estimate.

## Status

Closed:
- Specification (doc/plan.rst, with the clock tree, the scan enable tree, the
  power grid and the flow derived), interface specification
  (doc/interface.rst), design review table (doc/design_review.rst, DR1 to
  DR26), integration notes (doc/integration.rst) and the bus plan
  (doc/bus_plan.rst).
- Bit-exact reference model (model/) and its vectors (tests/cases/).
- Full RTL at one lane, every unit and macro at full size. RTL frozen.
- Top-level testbench: 12 runs, all passing; coverage 100% of lines and
  branches; mutants 90% and 100% (runs/mutants.rst). The ECO level's bench
  (12 runs with +test=mute): coverage 100% and 100%, mutants 27 of 30 and 20
  of 20.
- Constraints for modes func and shift; the flow from RTL to GDS with scan
  stitching, scripted clock and scan enable trees, hold repair in both modes,
  a corridor blockage that holds the return link to M5 and M7, and a scripted
  ECO stage on the routed database that fails on any violation left; hand-off
  views; the project's checks of the final layout.
- Repeatable build: two clean builds of one commit give byte-identical
  results (`make stage-hashes`).

- ECO 1 (per-beam output mute): patch applied by make to a copy
  (eco/beam_mute.patch), its plan review with nine findings, each with its test
  (doc/design_review.rst, ECO1 to ECO9), the ECO scripts on the routed
  database, the sign-off level prec_slice_mute with its frozen table and
  goals, and the checks of CI for it (`make mute-bench`).

Open and known weaknesses:
- The switch-over rule of BEAM_MUTE under back-pressure differs from the
  request (ECO1 above), and waits for the specification's owner.
- The ECO level's bench runs the return-link scenario inside the resets run
  (`+test=resets,rtn`), since sign-off allows twelve runs; its random stimulus
  differs from the frozen bench's rtn run, which is seeded apart.
- The relaxed bus-plan rule (one gate after the register on precoded out) was
  seen to fail only in its plain form, on the ECO layout; a gate fed from a
  register outside the unit was not tried.
- The mute run's check of the axi_rst_n window is loose: it accepts the
  cleared mask from E1 + 2, while the RTL clears at E1 + 10. Rate and latency
  are not measured with a mask set. Only one mutant of the mute logic was
  drawn (the register's write enable, caught); hand-made faulty copies
  (runs/beam_mute_patch.rst) stand in for the rest.
- The macros are abstract models (fakeram, fakeregfile) with a typical
  timing view only. Their timing and power, and so the drop and the slack of
  paths through them, are estimates.
- Three mutants survive, analysed as not observable or allowed by the
  specification (runs/mutants.rst).
- The LEF and Liberty views have not been used at a top level, since none
  exists here.
- The project's clock report does not measure clock-pin slew, since the
  constraints set no clock-path slew limit; sign-off's clocks check measures
  it at TT.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, the floorplan and Vt-mix checks, and `signoff run --early` on the placed database (run with `make -j 3`, as CI does) |
| `make bench` | sign-off lock, design and bench checks |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make gds`, `make final` | flow stages, databases in build/flow/lanes1/; a stage reruns when the content of its inputs changes |
| `make signoff` | rebuild to GDS, apply the ECO, build the hand-off views, run the full sign-off of prec_slice and prec_slice_mute and the project's checks of both layouts (`SIGNOFF_ARGS=--record` or `--release` pass on) |
| `make mute-bench`, `make mute-function` | lock, design and bench (and coverage and mutants) of the ECO level |
| `make mute-src`, `make mute-synth`, `make mute-patch`, `make mute-eco`, `make mute-gds` | the ECO: patched copy in build/mute/src, its synthesis, the cell-level patch, the ECO on the released database and its GDS, in build/mute/flow/lanes1 |
| `make mute-clock-report`, `make mute-scan-shift`, `make mute-pin-order`, `make mute-bus-plan`, `make mute-vt-mix`, `make mute-fourstate` | project checks of the ECO layout and RTL |
| `make mute-frozen` | writes signoff/prec_slice_mute.frozen.toml from the cells that the ECO removed |
| `make mute-picture` | runs/layout_mute.png, with the added cells marked |
| `make handoff` | hand-off views of the ECO database in build/handoff; `make handoff-views` copies the committed ones into views/ |
| `make clock-report`, `make scan-shift`, `make pin-order`, `make bus-plan`, `make final-vt-mix` | project checks of the final layout |
| `make stage-hashes` | the hash of each stage's result and of each view, to compare two builds |
| `make flow-check` | floorplan and Vt-mix checks on the placed database |
| `make fourstate` | four-state reset simulation in Icarus |
| `make picture` | the layout picture above, from the final database |
| `python3 scripts/timing_record.py --title TEXT` | the timing record of a sign-off run (runs/timing.rst) |
| `python3 model/prec_model.py --selftest` | reference model self-test |

The test command is `make test`. The goals are judged by `make signoff`, since
the die-area goal is measured on the layout. build/ may be a link to a folder
elsewhere; every result is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | plan, interface specification, design review, integration notes, bus plan |
| rtl/ | SystemVerilog, one module per file; top level rtl/prec_slice.sv |
| sim/ | simulation models of the SRAM macros with their LEF pins |
| tb/ | top-level testbench |
| model/ | reference model, vector generator, accuracy measurement |
| tests/ | generated vectors (tests/cases/) and the four-state bench |
| constraints/ | SDC for modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, the hand-off scripts and their make rules |
| scripts/ | project checks: floorplan, Vt mix, four-state reset, scan shift, clock report, pin order, bus plan, bump points, layout picture, timing record, the ECO's frozen table and changed cells |
| views/ | hand-off views generated from the ECO database: LEF abstract, Liberty at SS, TT and FF, pin-order file |
| signoff/ | sign-off configuration, locked limits and pending items |
| eco/ | the first ECO's patch, its design file and its implementation notes |
| runs/ | run table and records |
