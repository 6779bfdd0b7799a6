# prec_slice

prec_slice is the banded limited-cooperation precoder slice of a multibeam
satellite gateway modulator. One slice precodes a cluster of 8 adjacent beams
with regularized zero-forcing, `x = (HᴴH + αI)⁻¹ Hᴴ s`, using a banded LDL
factorization that is computed once a frame and applied by one lane of four
complex multiply-accumulators at one beam-symbol every two cycles. It is a flat
ASAP7 block at 1.0 GHz with 18 SRAM macros and a 320-bit return-link bus that
crosses it. A chip carries four slices.

![layout: macros grey, cells blue, return-link stations orange in the green corridor, M8 and M9 supply straps](runs/layout.png)

**Release 1.0.1, signed off.** The figures below come from commit d51a5f4,
built by `make signoff SIGNOFF_ARGS=--record` from a clean checkout (build/
empty, HOME empty) and judged by the installed `signoff` command:
`SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and then, on the same build, with `--release`:
`SIGNOFF PASS prec_slice: 30 passed; not applicable: frozen, antenna, levels, faults`. The project's own checks of the same layout passed (clock
report, scan shift, pin order, floorplan, Vt mix, bus plan, four-state
reset). A second clean build of the same commit, side by side, gave the same
bytes at every flow stage and in every view, and its sign-off run passed
too. signoff/pending is empty. runs/release.rst records both builds with the
hash of every stage, and runs/timing.rst gives the timing at every corner.
Later commits change only documents and run records, and add the first ECO's
patch in eco/, which the build does not use yet.

Release 1.0 (commit 77379e2) passed in its own build, which was rebuilt from
the ECO stage after a fix and signed off again after its views were
committed. A clean build of 54568d7, which adds only documents to it, later
ended `SIGNOFF FAIL prec_slice (not signed off): 27 passed; failed:
electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults`
(lock because that clone had no lock beside it). Synthesis did not repeat, so the Liberty views of a fresh build
differed from the committed ones, and scan_en still had a distant driver on
two cloned clock gates (0.374 ns of slew against 0.32). Release 1.0.1 is the
first release that a clean build reproduces. It changes the flow only:

- Synthesis leaves internal buses whole, since splitnets named nets in the
  order of their memory addresses (runs/repeatable_build.rst). The GDS is
  written without dates and the SPEF view with an empty date.
- The clock tree stage builds a scan enable tree over the placed gates and
  flops (doc/plan.rst, Scan enable tree).
- The ECO stage fails when a setup, hold, slew or capacitance violation is
  left in either mode, and names each one.

The RTL, the constraints and the outline are those of release 1.0.

The outline was fixed at RTL freeze and never grows:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 197.694 | 131.760 | 26,048 |
| die | 202.014 | 136.080 | 27,490 |

## Targets and results

Every figure is from the release run of commit d51a5f4 (runs/release.rst). LANES = 1.
Every figure that rests on the abstract SRAM models (fakeram and fakeregfile
timing, and their power) is an estimate.

| target | requirement | result | status |
|---|---|---|---|
| setup | core_clk 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met at SS, TT and FF in func and shift; worst +12.0 ps (func SS) | closed |
| hold | SS, TT and FF in func and shift, 8 ps uncertainty | met at SS, TT and FF in func and shift; worst +4.1 ps (func and shift FF) | closed |
| clock skew at port registers | within 50 ps of the mean arrival (ASAP7) | core_clk 20.5 ps at SS, 14.2 ps at TT, 12.7 ps at FF (818 registers); axi_clk 6.1 ps at SS | closed |
| clock-pin slew | 60 ps at TT | 40.2 ps worst of 6,772 clock pins | closed |
| slew, capacitance, fanout | Liberty and SDC limits | electrical check passes in both modes; worst slew 282 ps of 320 at SS; worst SE pin 132.9 ps | closed |
| port budgets | sym_in 400 ps, prec_out 500 ps, chan_in 550 ps, s_axi 900 ps, rtn 450 ps | in the constraints, sdc and constrained checks pass | closed |
| throughput | at least 500 beam-symbols per kcycle | 500 | closed |
| latency | at most 84 cycles | 64 worst vector | closed |
| return link | exactly 2 cycles | 2 (min and max) | closed |
| size | about 50,000 cells (estimate) | 51,396 synthesized, 57,726 placed with trees, repair and fill | closed |
| outline | 3:2, 46% starting utilization, die area at most 27,491 um2 | die 27,490 um2, 45.9% at sizing, 50.9% routed | closed |
| layers | signals M1 to M7, M8 and M9 supply only | routing check passes, no signal above M7 | closed |
| DRC, LVS | no error beyond a stock block's | 0 router violations; drc and lvs pass | closed |
| Vt mix | SLVT at most 25% of cells | 1.4% routed | closed |
| static IR drop | at most 3% per rail | 1.51% VDD, 1.70% VSS at 162.3 mW (estimate, see Power) | closed |
| bus plan | every long bus on its planned layers | return link 87% on M5/M7, coefficient writes 77% on M4 to M6; `make bus-plan` passes | closed |
| repeatable build | two clean builds give the same netlist, layout and views | equal at every stage and in every view (runs/release.rst) | closed |
| hand-off | routed block, bus plan, pin-order file, timing at both corners | views/ and `make handoff`; runs/timing.rst | closed |

## Power

The sign-off power check reports 162.3 mW at TT on the sustained workload, of
which 141.9 mW is macro power. Its instance table shows where that comes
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
  branches; mutants 90% and 100% (runs/mutants.rst).
- Constraints for modes func and shift; the flow from RTL to GDS with scan
  stitching, scripted clock and scan enable trees, hold repair in both modes,
  a corridor blockage that holds the return link to M5 and M7, and a scripted
  ECO stage on the routed database that fails on any violation left; hand-off
  views; the project's checks of the final layout.
- Repeatable build: two clean builds of one commit give byte-identical
  results (`make stage-hashes`).

Open and known weaknesses:
- The first ECO, a per-beam output mute (register BEAM_MUTE at 0x038), is
  in progress. Its plan review is in doc/design_review.rst (ECO1 to ECO8), its
  interface text in eco/beam_mute.rst, and its RTL, model and testbench change
  in eco/beam_mute.patch, checked by hand on copies of the frozen tree
  (runs/beam_mute_patch.rst). make does not apply the patch yet. The ECO
  script on the routed database, the sign-off level prec_slice_mute, the
  checks of CI for it and release 1.1 are not done. The patched bench has 13
  runs, one over sign-off's limit of 12. Finding ECO1 changes the requested
  switch-over rule under back-pressure (an output already waiting keeps its
  data), which the specification's owner has to accept.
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
| `make signoff` | rebuild to GDS, build the hand-off views, run the full sign-off and the project's checks of the final layout (`SIGNOFF_ARGS=--record` or `--release` pass on) |
| `make handoff` | hand-off views of the final database in build/handoff; `make handoff-views` copies the committed ones into views/ |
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
| scripts/ | project checks: floorplan, Vt mix, four-state reset, scan shift, clock report, pin order, bus plan, bump points, layout picture, timing record |
| views/ | hand-off views generated from the final database: LEF abstract, Liberty at SS, TT and FF, pin-order file |
| signoff/ | sign-off configuration, locked limits and pending items |
| eco/ | the first ECO's interface text and patch, not yet applied by make |
| runs/ | run table and records |
