Early sign-off: the axi_clk window
==================================

The first ``signoff run --early`` on the placed database failed one item::

   FAIL  sdc          22 of 23 items passed, 52 s
           fail no_help/func: axi_clk: a source latency on a generated clock replaces the measured one

The functional constraints modelled the 0 to 50 ps integration window of
axi_clk as early and late source latency on the generated clock. On a
generated clock a source latency replaces the latency that the timer measures
from the master, so sign-off counts it as help. The window now widens the
uncertainty on the side that it hurts: hold from core_clk to axi_clk by 50 ps
(58 ps) and setup from axi_clk to core_clk by 50 ps (80 ps). Afterwards all
five early checks passed (lock, placement, constrained, exceptions, sdc:
23 of 23).
