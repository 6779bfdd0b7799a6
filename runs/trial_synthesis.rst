Trial synthesis and the lane count
==================================

Run ``make synth FLOW_DIR=build/trial LANES=1`` and ``LANES=2`` on commit
0ee72ae. Yosys with ABC against the ASAP7 SS Liberty (RVT, LVT and SLVT),
ICG clock gates inserted, before scan replacement. Cell counts include the 18
macros; areas include the 5,524 um2 of macros.

=======  ==========  ===========  =========  =====================
LANES    cells       area (um2)   synth (s)  distance from 50,000
=======  ==========  ===========  =========  =====================
1        51,414      11,844       47.6       +1,414
2        86,907      16,227       82.5       +36,907
=======  ==========  ===========  =========  =====================

LANES is set to 1, the count nearest the planned 50,000 cells. The one-lane
rate is one beam-symbol every two cycles, so the throughput goal stays at
500 beam-symbols per kcycle. Both counts are estimates. The two-lane netlist
is under the 100,000-cell ceiling of the limits, but an earlier two-lane
netlist, with the first factorization engine of about 34,000 cells, gave
105,549 cells and would have failed the size check.

The yosys lines::

   synth: netlist build/trial/lanes1/prec_slice.v
       51414 1.18E+04 cells
   synth: netlist build/trial/lanes2/prec_slice.v
       86907 1.62E+04 cells
