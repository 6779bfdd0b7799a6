BEAM_MUTE patch on a copy
=========================

eco/beam_mute.patch holds the first ECO's RTL, reference model and testbench
change: the register BEAM_MUTE at 0x038 and the zeroing at the output
register as eco/beam_mute.rst describes, the model's mute functions, and the
testbench run ``test=mute``. The RTL and the run were written apart, the run
from the interface text only. The patch was applied by hand to copies of the
frozen tree at 02d1f17. make now applies it to a copy under build/mute/src
(see Second version below).

Checks run on the copies
------------------------

==========================================  ===============================  ======================================
check                                       frozen RTL                       patched RTL
==========================================  ===============================  ======================================
``verilator --lint-only -Wall``             45 warnings                      the same 45, none new
synthesis (flow/synth.tcl), Yosys's count   51,414 cells, 6,772 flops        51,938 cells, 6,793 flops
``python3 model/prec_model.py --selftest``                                   23 passed, 0 failed
four-state reset check                                                       360 passed, 0 failed
bench, the 12 existing runs, patched bench                                   ``PASS bench 16 of 16 items passed``
bench, workload, cross and mute             ``FAIL bench 6 of 7``            ``PASS bench 7 of 7 items passed``
bench, same runs, one more flop on the                                       ``FAIL bench 6 of 7``
mask in out_merge
==========================================  ===============================  ======================================

Each bench line is ``signoff run signoff/prec_slice.toml --only
design,bench``, with the run list of design.json edited in the copy. The
passing mute run printed::

   mute: 3 outputs entered at A + 1 with the old mask, 8 at A + 2 with the new
   mute: 5 outputs waited across a switch with the old mask
   mute: writes 0f and f0 accepted 6 core_clk edges apart
   mute: 651 outputs unmuted after the AXI reset window, 4 in the window, 0 of them unmuted
   mute: SAT_COUNT 70, 70 outputs transferred with sat, 25 saturated outputs muted
   FIGURE mute_switch_edges 3
   BENCH PASS

On the frozen RTL it failed first on the register (``BEAM_MUTE reset value
00000000, response 2``), and with the mask one edge late on an output that
entered at A + 2 with the old mask (``FIGURE mute_switch_edges 4``). It also
passed with seeds 1 to 60. With the frozen bench, the patched RTL fails
``test=axi`` on four checks at 0x038, which the frozen register map lists as
unmapped.

Second version of the patch
---------------------------

The ECO's first routed run missed setup on the zeroed bits (runs/eco_mute.rst,
run 1), so the RTL hunk of out_merge now looks up the mute bit of every FIFO
entry beside the read, loads the head entry's bit into muted_q at pop, and
clears sat, i and q after the output register. The outputs are the same at
every edge. Synthesis of the copy gives 52,204 cells, 790 more than the frozen
RTL.

The bench hunks were extended in a scratch copy by an author who did not write
the RTL. The ECO level's bench fits sign-off's twelve runs by running the
return-link scenario after the resets scenario in one run
(``+test=resets,rtn +seed=10``): the bench now takes a comma-separated list,
brings the slice up from both resets for each test, and restarts its watchdog
for each. The mute run gained the review's cases: outputs loaded and
transferred at A itself, the switch edge after core resets released at and
between axi_clk edges, a muted output held across an unmute and an unmuted one
held across a mute, and BEAM_MUTE writes aimed at each axi_clk edge of an AXI
reset in traffic. ``signoff run signoff/prec_slice_mute.toml --only
lock,design,bench,coverage,mutants`` passed in the development build folder:
lines and branches 100%, mutants 27 of 30 (2 proved equivalent) and 20 of 20,
the same three survivors as the frozen bench. The twelve runs take 1.4 s of
simulation.

Each faulty copy below was run through ``test=mute`` with seed 13:

============================================================  ==========================================
copy                                                          result
============================================================  ==========================================
frozen RTL                                                    fails on the register (reset value, SLVERR)
mask one edge late                                            fails on an output that entered at A + 2
core copy loaded every other edge, bad phase after reset      fails
the same with the phase reversed                              fails only in the step with a core reset
                                                              at an axi_clk edge, which the first
                                                              version of the run passed
register cleared one axi_clk edge late                        fails at E1 + 10
register with no reset                                        fails
sat not cleared on a muted beam                               fails
mask applied at the transfer instead of the load              fails
rtn made to hang inside ``resets,rtn``                        watchdog expired in test rtn
``+test=resets,nosuch``                                       fails, unknown test nosuch
============================================================  ==========================================

Exact AXI reset edge and sign-off faults
----------------------------------------

The interface specification now gives the edge where an AXI reset clears the
mask. With E1 the first axi_clk edge at which axi_rst_n is low, rst_sync
raises axi_rst after E4, mute_q clears at E5 (core_clk edge E1 + 8), and
mute_core_q follows one core_clk edge later, so the cleared mask applies to
outputs that enter the output register at E1 + 10 or later. A write taken at
E1 to E4 still reaches mute_q and applies from its own A + 2 up to E1 + 9.

The bench hunks were changed in a scratch copy of the patched tree, and the
patch was made again with ``diff -ruN`` against a copy of the frozen tree. Its
RTL and model hunks are unchanged.

- The checker holds every output to one mask, with no window. A write taken
  in an AXI reset is a change of its own from A + 2, placed ahead of the
  reset's change at E1 + 10.
- A new step of the mute run stalls the output until the FIFO fills, pulses
  axi_rst_n, and ends the stall between E1 + 3 and E1 + 8, so that outputs
  enter on consecutive edges across E1 + 9 and E1 + 10. The step runs at least
  twice, and until both edges have been seen.
- The mute run then offers 500 vectors every cycle with BEAM_MUTE at 0xA5 and
  prec_out_ready high, and prints ``FIGURE beam_symbols_per_kcycle`` and
  ``FIGURE latency_cycles`` against the workload run's bounds (500 x LANES per
  1,000 cycles, 84 cycles). Sign-off judges the latency through the limits'
  goal on bench_max_latency_cycles, and the rate through a goal of
  signoff/prec_slice_mute.toml on bench_min_beam_symbols_per_kcycle. The
  bench keeps its twelve runs.

The mute run with seed 13 printed, among its lines::

   mute: 2 outputs entered at E1 + 9 with the old mask, 2 at E1 + 10 with the cleared mask
   mute: 4 writes taken in AXI reset windows, 10 outputs with their mask
   mute: 4000 outputs between cycles 14919 and 22917
   FIGURE beam_symbols_per_kcycle 500
   FIGURE mute_switch_edges 3
   FIGURE latency_cycles 57
   BENCH PASS

It passed with seeds 1 to 40 as well, each seeing both edges. The twelve runs
take 1.5 s of simulation.

These copies were built with Verilator and run through ``+test=mute
+seed=13``. The first two move the clear at the outputs by one core_clk edge
with three core_clk flops on axi_rst in out_merge.

============================================  ==========================================================  =================
copy                                          this bench                                                  previous bench
============================================  ==========================================================  =================
clear applied one edge early                  fails, output entering at E1 + 9 unmuted                    passes
clear applied one edge late                   fails, output entering at E1 + 10 still muted               fails
prec_out_ready at 40% during the rate step    fails, rate 402.1 per 1,000 cycles and latency 131 cycles   has no rate step
============================================  ==========================================================  =================

The first failing lines of the early and the late copy were::

   BENCH FAIL: cycle 9632: vector 164 group 3 table 0 beam 0 entry 9631: output 00426ea1c, expected 000000000 (sat 0/0 sof 0/0 eof 0/0 i -5604/0 q 2125/0, mask ff from the write accepted at edge 9546, next change at edge 9622 applies from 9632)
   BENCH FAIL: cycle 9633: vector 165 group 0 table 0 beam 7 entry 9632: output 1c0000000, expected 1c4f3837c (sat 0/0 sof 0/0 eof 0/0 i 0/892 q 0/2535, mask 00 from the AXI reset seen at edge 9622)

signoff/prec_slice_mute.toml now lists nine faults of the mute logic. Each
is a patch under tests/faults that changes a line of eco/beam_mute.patch, and
its build, ``make mute-src``, makes the faulty copy under build/mute/src of
sign-off's copy of the project. Each must fail the item
``bench:run/test=mute,seed=13``.

==============================  ====================================================  ===========================================================
patch                           fault                                                 first failure in test=mute, seed 13
==============================  ====================================================  ===========================================================
mute_one_edge_late              an extra flop on the mask in out_merge                output that entered at A + 2 left with the old mask
mute_one_edge_early             the lookup reads the AXI register directly            output that entered at A + 1 left with the new mask
sat_count_muted                 SAT_COUNT counts sat from before the mute gate        ``cross saturate: SAT_COUNT is 52, expected 37``
axi_reset_keeps_mask            the register clears only with both resets             output that entered at E1 + 10 left muted
core_reset_clears_mask          core_rst_n clears the register                        output after a core reset left unmuted, mask 41
mute_neighbour_beam             bit b mutes beam b + 1                                beam 7 muted by bit 6
waiting_output_changes          a waiting output takes up a new mask                  ``prec_out_data changed while stalled``
muted_sat_kept                  sat not cleared on a muted beam                       muted output with sat set
mute_strobe_ignored             writes ignore WSTRB[0]                                ``BEAM_MUTE reads 00000000 after a write with WSTRB[0] clear``
==============================  ====================================================  ===========================================================

The faults were proved by sign-off in a clone of the project with these files,
its build folder holding only build/mute/src::

   signoff run signoff/prec_slice_mute.toml --only lock,design,bench,faults -j 4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 938 s
   PASS  faults       9 of 9 items passed, 2909 s
   SIGNOFF PARTIAL prec_slice_mute (not signed off): 4 passed; not run: coverage, mutants, ...

Each fault item reads ``caught by bench:run/test=mute,seed=13`` with the
failure in the table. faults needs no layout for these entries. The copy's
``make mute-src`` applies the faulty patch, since the stamp holds the hash of
the patch. A first attempt named the item ``bench:test=mute,seed=13`` and
failed all nine with ``no item of bench:test=mute,seed=13 went from pass to
fail``, because the bench's items are named ``run/test=...``.

``--only bench,goals`` in the same clone judged the new goal as
``bench_min_beam_symbols_per_kcycle pass 500 (at least 500)``, beside
``bench_max_latency_cycles pass 64 (at most 84)``. The goals on the layout's
figures had no figure in that run and gave errors, as expected without a
layout.

Open
----

- The return-link scenario of the ECO level's bench draws its stimulus from
  seed 10's stream, not seed 3's as in the frozen bench.
- The mute run's check that writes aimed at E0 to E4 are taken, and its
  E1 + 10, rest on the frozen AXI slave's and rst_sync's timing. Every
  axi_rst_n fall in the bench is away from an axi_clk edge, so the edge where
  the synchronizer first sees a fall close to an edge is not exercised.
- Only one mutant of the mute logic was drawn (the register's write enable,
  caught by test=axi). The sign-off faults stand in for the rest.
- Coverage and mutants were not run again with this version of the bench.
- The reference model has no cycle timing, so a checker applies the mask to
  the outputs that the switch-over rule names.
