# prec_slice

prec_slice is the banded limited-cooperation precoder slice of a multibeam
satellite gateway modulator. One slice precodes a cluster of 8 adjacent beams
with regularized zero-forcing, `x = (HᴴH + αI)⁻¹ Hᴴ s`, using a banded LDL
factorization that is computed once a frame and applied by one lane of four
complex multiply-accumulators at one beam-symbol every two cycles. It is a flat
ASAP7 block at 1.0 GHz with 18 SRAM macros and a 320-bit return-link bus that
crosses it. A chip carries four slices.

![routed layout](runs/routed.png)

The block is **not signed off**: the full sign-off run ends with the misses
listed in signoff/pending. **RTL freeze** is declared: the routed design has
been through sign-off in both modes and coverage holds (100% of lines and
branches). The outline that 46% utilization of the frozen netlist gives is
fixed from here on and never grows:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 197.694 | 131.760 | 26,048 |
| die | 202.014 | 136.080 | 27,490 |

## Targets and results

Layout figures come from the second sign-off run on the routed design of
commit 986be51 (runs/second_signoff.rst), bench figures from the same run.
LANES = 1. Every figure that rests on the abstract SRAM models (fakeram and
fakeregfile timing, and their power) is an estimate.

| target | requirement | result | status |
|---|---|---|---|
| setup | core_clk 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met at SS, TT and FF in func and shift | closed |
| hold | SS and FF, 8 ps uncertainty | WNS -25.6 ps at FF, 29 endpoints, scan paths of the return-link stations | open |
| clock skew at port registers | within 50 ps of the mean arrival (ASAP7) | 70.9 ps at SS, 68 of 814 registers over | open |
| clock-pin slew | 60 ps at TT | 113.5 ps on 67 of 6,772 pins | open |
| slew, capacitance, fanout | Liberty and SDC limits | electrical check passes | closed |
| port budgets | sym_in 400 ps, prec_out 500 ps, chan_in 550 ps, s_axi 900 ps, rtn 450 ps | in the constraints, sdc check passes | closed |
| throughput | at least 500 beam-symbols per kcycle | 500 | closed |
| latency | at most 84 cycles | 64 worst vector | closed |
| return link | exactly 2 cycles | 2 (min and max) | closed |
| size | about 50,000 cells (estimate) | 51,396 synthesized, 62,274 placed with tree, repair and fill | closed |
| outline | 3:2, 46% starting utilization | core 197.694 x 131.760 um, 45.9% at sizing, 52.2% routed | closed |
| layers | signals M1 to M7, M8 and M9 supply only | routing check passes, no signal above M7 | closed |
| DRC, LVS | no error beyond a stock block's | 0 router violations; drc and lvs pass | closed |
| Vt mix | SLVT at most 25% of cells | 0.3% routed | closed |
| static IR drop | at most 3% per rail | 7.63% VDD, 7.31% VSS at 164.2 mW (estimate: macro power is the full-load estimate) | open |
| bus plan | every long bus on its planned layers | return link 28% on M5/M7, others 24% to 46% | open |

## Status

Closed:
- Specification (doc/plan.rst), interface specification (doc/interface.rst),
  design review table (doc/design_review.rst), integration notes and the bus
  plan (doc/bus_plan.rst).
- Bit-exact reference model (model/) and its vectors (tests/cases/).
- Full RTL at one lane, every unit and macro at full size. RTL frozen.
- Top-level testbench: 12 runs, all passing; coverage 100% of lines and
  branches; mutants 90% and 100% (runs/mutants.rst).
- Constraints for modes func and shift; flow from RTL to GDS with scan
  stitching, clock trees, routing and fill; early sign-off on the placed
  database; floorplan, Vt-mix, four-state reset, scan shift, clock report,
  pin-order and bus-plan scripts.

Open (each in signoff/pending with its figure):
- Hold misses of up to 26 ps on scan paths, clock skew at port registers and
  clock-pin slew: the ECO stage on the routed database and the clock tree.
- Static IR drop of 7.6% against 3%: the grid at the macros and the top mesh.
- Bus layers: the flow does not yet hold buses to their planned layers.
- Hand-off views (LEF, Liberty, SPEF export) and the ECO stage.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks: `signoff run --only lock,design,bench,mutants,goals`, the four-state reset check, the flow through placement, the floorplan and Vt-mix checks, and `signoff run --early` on the placed database |
| `make bench` | sign-off lock, design and bench checks |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make groute`, `make route`, `make gds`, `make final` | flow stages, databases in build/flow/lanes1/ |
| `make signoff` | rebuild to GDS, run the full sign-off and the project's checks of the final layout |
| `make clock-report`, `make scan-shift`, `make pin-order`, `make bus-plan` | project checks of the final layout |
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
| scripts/ | project checks: floorplan, Vt mix, four-state reset, scan shift, clock report, pin order, bus plan, bump points |
| signoff/ | sign-off configuration, locked limits and pending items |
| runs/ | run table and records |
