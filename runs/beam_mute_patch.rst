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

Open
----

- The return-link scenario of the ECO level's bench draws its stimulus from
  seed 10's stream, not seed 3's as in the frozen bench.
- The edge where an AXI reset clears the mask cannot be seen at the ports.
  The run accepts the old mask, then a lost write's, then the cleared one, in
  that order, and the cleared mask from E1 + 2, while the RTL clears it at
  E1 + 10. Its check that writes aimed at E0 to E4 are taken rests on the
  frozen AXI slave's timing. Rate and latency are not measured with a nonzero
  mask.
- Only one mutant of the mute logic was drawn (the register's write enable,
  caught by test=axi). The faulty copies above stand in for the rest.
- The reference model has no cycle timing, so a checker applies the mask to
  the outputs that the switch-over rule names.
