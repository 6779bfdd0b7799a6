BEAM_MUTE patch on a copy
=========================

eco/beam_mute.patch holds the first ECO's RTL, reference model and testbench
change: the register BEAM_MUTE at 0x038 and the zeroing at the output
register as eco/beam_mute.rst describes, the model's mute functions, and the
testbench run ``test=mute``. The RTL and the run were written apart, the run
from the interface text only. The patch was applied by hand to copies of the
frozen tree at 02d1f17. make does not apply it yet, and nothing of it is in
the layout.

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

Open
----

- The patched bench has 13 runs, and sign-off takes at most 12. The ECO
  level's run list has to merge or replace one.
- Synthesis adds 524 cells, not the 16 flops and a few dozen gates that were
  expected. Five flops are a copy of the FIFO read pointer, and most of the
  rest is abc rebuilding the FIFO read path, which now feeds the mask select.
  Three equivalent ways of writing the select gave 51,869 to 52,103 cells.
  The path from the read pointer through the read mux and the mask select
  into prec_out_data is longer than before and must be timed in the ECO.
- The edge where an AXI reset clears the mask cannot be seen at the ports,
  so the run accepts either mask for outputs entering 2 to 9 edges after the
  first axi_clk edge with axi_rst_n low. A write in the reset window is not
  tested, and rate and latency are not measured with a nonzero mask.
- The reference model has no cycle timing, so a checker applies the mask to
  the outputs that the switch-over rule names.
