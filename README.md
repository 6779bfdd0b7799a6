# prec_slice

prec_slice is the banded limited-cooperation precoder slice of a multibeam
satellite gateway modulator. One slice precodes a cluster of 8 adjacent beams
with regularized zero-forcing, `x = (HᴴH + αI)⁻¹ Hᴴ s`, using a banded LDL
factorization that is computed once a frame and applied by one lane of four
complex multiply-accumulators at one beam-symbol every two cycles. It is a flat
ASAP7 block at 1.0 GHz with 18 SRAM macros and a 320-bit return-link bus that
crosses it. A chip carries four slices.

![placed layout](runs/placed.png)

The block is **not signed off**. The RTL, testbench and flow through placement
are in place; clock tree, routing and the full sign-off run are open.

## Targets and results

Figures come from commit 2f53f0f (placement) and 0ee72ae (bench), with LANES = 1.
Every figure that rests on the abstract SRAM models (fakeram and
fakeregfile timing, and their power) is an estimate.

| target | requirement | result | run |
|---|---|---|---|
| clock | core_clk 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | placed WNS +2.0 ps, TNS 0 (ideal clocks, before the tree) | runs/placement.rst |
| hold | SS and FF, 8 ps uncertainty | not run yet | |
| port budgets | sym_in 400 ps, prec_out 500 ps, chan_in 550 ps, s_axi 900 ps, rtn 450 ps | in the constraints; early sign-off sdc 23 of 23 | runs/early_sdc.rst |
| throughput | at least 500 beam-symbols per kcycle | 500 | bench `test=workload` |
| latency | at most 84 cycles | 64 worst vector | bench, all runs |
| return link | exactly 2 cycles | 2 (min and max) | bench, all runs |
| size | about 50,000 cells (estimate) | 51,414 cells synthesized | runs/trial_synthesis.rst |
| outline | 3:2, 46% starting utilization | core 197.694 x 131.760 um, 45.9% at sizing, 49% placed | runs/placement.rst |
| layers | signals M1 to M7, M8 and M9 supply only | set in the flow, placed design checked; not routed yet | check_floorplan |
| Vt mix | SLVT at most 25% of cells | 0.2% placed | scripts/vt_mix.tcl |
| static IR drop | at most 3% per rail | not run yet | |

## Status

Closed:
- Specification (doc/plan.rst), interface specification (doc/interface.rst),
  design review table (doc/design_review.rst) and integration notes.
- Bit-exact reference model (model/) and its vectors (tests/cases/).
- Full RTL at one lane, every unit and macro at full size.
- Top-level testbench: 12 runs, all passing under `signoff run --only
  lock,design,bench`. Coverage and mutants pass their bars (runs/mutants.rst).
- Constraints for modes func and shift; flow through placement; early
  sign-off on the placed database; floorplan, Vt-mix and four-state reset
  checks.

Open:
- Scan chain stitching, clock tree, routing, GDS and the full sign-off run.
- Hold at both corners, IR drop, DRC and LVS.
- Four surviving mutants still want better tests (runs/mutants.rst).
- Bus plan and pin-order files.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench,mutants,goals`, the four-state reset check, the flow through placement, the floorplan and Vt-mix checks, and `signoff run --early` on the placed database |
| `make bench` | sign-off lock, design and bench checks |
| `make synth`, `make floorplan`, `make scan`, `make place` | flow stages, databases in build/flow/lanes1/ |
| `make flow-check` | floorplan and Vt-mix checks on the placed database |
| `make fourstate` | four-state reset simulation in Icarus |
| `python3 model/prec_model.py --selftest` | reference model self-test |
| `python3 model/gen_cases.py` | regenerate the test vectors |

The test command is `make test`. build/ may be a link to a folder elsewhere;
every result is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | plan, interface specification, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; top level rtl/prec_slice.sv |
| sim/ | simulation models of the SRAM macros with their LEF pins |
| tb/ | top-level testbench |
| model/ | reference model, vector generator, accuracy measurement |
| tests/ | generated vectors (tests/cases/) and the four-state bench |
| constraints/ | SDC for modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make rules |
| scripts/ | project checks: floorplan, Vt mix, four-state reset |
| signoff/ | sign-off configuration, locked limits and pending items |
| runs/ | run table and records |
