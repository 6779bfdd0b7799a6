Applier lane: loop margins
==========================

The lane alone, synthesized with yosys and ABC against the SS Liberty, placed
by OpenROAD at 55% with estimated RC, ``repair_design`` and ``repair_timing``,
ideal clock at 1000 ps, 30 ps uncertainty, 5% derate early and late. The
first version met timing by 0.4 to 11 ps in the loops. Its final adders were
left to ABC, which built them as ripple chains, and one select flop in each
loop drove more than 150 loads.

==============================  ===========  ==========
stage                           before (ps)  after (ps)
==============================  ===========  ==========
F stage 1 (tree, carry-save)    +10.6        +223.0
F stage 2 (add, sat, z)         +1.7         +82.6
B stage 1                       +5.6         +212.3
B stage 2 (add, sat, x)         +0.4         +172.6
S final add                     +7.7         +382.4
==============================  ===========  ==========

The fix: hand-written Kogge-Stone final adders whose carry nets are kept
through ABC, overflow found from the top bits in parallel with the add, trees
that mix 3:2 and 4:2 levels (10 XOR delays instead of 12), and one copy of
each select flop per multiplier. Cells rose from 27,269 to 27,979. The unit
runs (3,000 vectors for each of six seeds, one and two lanes) stayed bit-exact
with the reference model, and a copy with a wrong overflow test failed.

Still open: 148 flops drive more than 32 loads, most in the loops, where
stage 1 has over 200 ps to spare. The lane's worst path afterwards runs from
the sequencer's vector age through the coefficient-half mux into the B
multiplier's select flops, at +1.1 ps in the lane alone.
