prec_slice integration notes
============================

These notes are for the chip team that places four prec_slice blocks. They
list what the block expects of its surroundings. The behaviour at the ports is
in the prec_slice interface specification, and the plan gives the floorplan
and the power grid.

Clocks
------

core_clk runs at 1.0 GHz. axi_clk must be core_clk divided by two, rising with
every other core_clk edge, and must reach its port within 50 ps after the
core_clk edge that it follows. Block timing assumes exactly that window, at
every corner. The functional constraints add it to the clock uncertainty
between the two clocks, on the side that it hurts (50 ps more hold from
core_clk to axi_clk, 50 ps more setup from axi_clk to core_clk), because a
source latency on a generated clock would replace its propagated latency. A divider whose output trails by more than
50 ps breaks hold on paths from core_clk to axi_clk registers inside the
block.

In scan shift, both clock ports run at 10 ns from the tester.

Resets
------

==========  ==============================  =====================================
reset       minimum assertion               notes
==========  ==============================  =====================================
core_rst_n  4 core_clk cycles               clocks must run while it is low
axi_rst_n   4 axi_clk cycles (8 ns)         assert with the AXI master's reset
==========  ==============================  =====================================

Both are asynchronous at the ports and are synchronized inside the block on
assertion and on release, so the clocks must run during reset. Ready and
valid outputs go low at the 4th clock edge after the reset's fall and stay
low until at least the 5th edge after its rise. Hold the AXI master in reset with axi_rst_n, or
its transfers in flight are abandoned by the slave alone.

After every core reset, the host must

1. send one channel word with chan_in_last set (the flush word), and
2. number its next channel sets from the frame count in STATUS, which
   restarts from 0.

Ports and loads
---------------

Port budgets are counted from the mean clock arrival at the block's port
registers.

==============  ==========  ===============  ==========  =========
interface       edge        budget (in/out)  load        driver
==============  ==========  ===============  ==========  =========
sym_in_*        west        400 ps           4 fF        BUFx2
prec_out_*      east        500 ps           12 fF       BUFx2
chan_in_*       north       550 ps           4 fF        BUFx2
s_axi_*         north       900 ps, axi_clk  4 fF        BUFx2
rtn_in          north       450 ps           4 fF        BUFx2
rtn_out         south       450 ps           4 fF        BUFx2
clocks, resets  north                        4 fF        BUFx4
scan_*          south       2.0 ns in shift  4 fF        BUFx4
==============  ==========  ===============  ==========  =========

The return-link bus enters on the north edge and leaves on the south edge in
the same x window and the same bit order, so slices and the demodulator can
abut. It takes exactly two core_clk cycles from edge to edge and keeps passing
through every reset of the slice.

Power
-----

Supply pins VDD and VSS are on M9. The block's static drop is judged from
bump sites: 16 um pads on a 40 um lattice for each rail, VSS offset by 20 um
from VDD. The macros carry no power data, so their power is taken as the
full-load estimates of 4 mW for each fakeram_256x64, 3 mW for each
fakeregfile_128x64 and 2 mW for each fakeregfile_64x64. Every figure that
rests on these abstract macro models is an estimate.

Scan
----

Scan is full, in 8 chains. Chains 0 to 6 hold core_clk flops and chain 7 the
axi_clk flops. scan_en must be 0 in functional mode. The scan flops are
inverting (SDFHx1), so a chain inverts at every stage. The flow writes each
chain's order beside the routed database (scan_chains.txt), and the pin-order
files list the pins of each edge in order.
