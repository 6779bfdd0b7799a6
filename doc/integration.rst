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

The clock trees insert about 330 ps at SS, 250 ps at TT and 200 ps at FF
from each clock port to the registers, and axi_clk is balanced to core_clk
within 20 ps. The figures of the release run, corner by corner, are in
runs/timing.rst. The Liberty models carry these latencies in their arcs.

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
valid outputs go low at the 4th edge of their clock after the reset input
falls, or the 5th where the fall meets the first edge's setup or hold window,
and stay low until at least the 5th edge after the input rises. Hold the AXI
master in reset with axi_rst_n, or its transfers in flight are abandoned by
the slave alone.

After every core reset, the host must

1. send one flush word (a channel word with chan_in_last set), unless it
   resumes the set it was sending from the word where it stopped,
2. read STATUS once core_rst_n is high and the flush word, or the last word
   of the resumed set, has been accepted, and
3. number its next channel sets from the frame count that this read returns.

Ingest discards every word up to and including the first one with
chan_in_last, so a resumed set is lost. The frame count restarts from 0 at
the reset. Leftover symbols of vectors split by the reset never start a
frame, whenever they arrive, so the count read in step 2 covers only frames
started by complete vectors since the reset.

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

=========  =====  ======  ====================  ===========================
bus        edge   bits    window x (um)         layers
=========  =====  ======  ====================  ===========================
rtn_in     north  320     57.120 to 87.776      M5 for even bits, M7 for odd
rtn_out    south  320     57.120 to 87.776      M5 for even bits, M7 for odd
=========  =====  ======  ====================  ===========================

Each rtn_out bit lies exactly under the rtn_in bit of the same index, a pair
of bits every 0.192 um, in bit order from west to east. Inside the block the
bus runs down the corridor between x 55 and 90 um on M5 and M7.

Power
-----

Supply pins VDD and VSS are on M9, four 2.0 um straps under each column of
pads. The block's static drop is judged from bump sites: 16 um pads on a
40 um lattice for each rail, VSS offset by 20 um from VDD. In die coordinates
the VDD pads are centred at x = 27.16 + 40i um and y = 20 + 40j um, and the
VSS pads at x = 7.16 + 40i um and y = 40j um. Place the bumps there, or feed
the M9 straps at least as densely. The chip's own drop from the bumps to the
package adds to the block's, so the two levels share the 3% limit. The macros carry no power data, so their power is taken as the
full-load estimates of 4 mW for each fakeram_256x64, 3 mW for each
fakeregfile_128x64 and 2 mW for each fakeregfile_64x64. Every figure that
rests on these abstract macro models is an estimate.

Keep-outs
---------

The block needs no halo of its own. Its cells sit inside a core margin of
2.16 um, with tap cells at every row end, and its pins lie on the die edge.
The abstract obstructs M1 to M7 over the whole die and lists the block's M8
supply straps one by one, so your M8 can pass between them but never across
them. Do not route over the block on M9, which carries its supply pins. Keep
your wires at the technology's spacing from the pin shapes on the edges, which
are on M4 on the east and west edges and on M5 and M7 on the north and south
edges.

Scan
----

Scan is full, in 8 chains. Chains 0 to 6 hold core_clk flops (about 880 to
950 each) and chain 7 the 357 axi_clk flops. scan_en must be 0 in functional
mode. Inside the block it drives one buffer, the root of a tree that reaches
every SE pin, so you can treat it as an ordinary input. The scan flops are inverting (SDFHx1), so a chain inverts at every
stage. The chains are cut by location, and a cut never falls inside a
return-link station. The flow writes each chain's order beside the routed
database (scan_chains.txt), and ``make scan-shift`` shifts a pattern through
every chain of the final netlist. The ECO adds 17 scan flops, 8 in chain 7
and 9 in chains 4 to 6, and ``make mute-scan-shift`` shifts the ECO netlist.

Hand-off views
--------------

You integrate prec_slice from the views listed below. They come from the
metal-only ECO's database (build/satseen/flow/lanes1/9_satseen.odb, with
9_satseen.gds beside it), which carries the beam mute and the saturation
flag, and ``make handoff`` builds them into build/handoff in about four
minutes. In that block the sat, i and q bits of prec_out_data leave through
one gate after the output register, which the timing models include. The
abstract, the three timing models and the pin-order file are committed under
views/, and ``make handoff-views`` copies a fresh build there. Each committed view names its generator and its
source database in its first line, and sign-off compares the committed views
with a fresh build.

=================================  ================================================
file                               contents and source
=================================  ================================================
prec_slice.gds                     layout, the flow's merged GDS of the database
prec_slice.lef (committed)         abstract, written by write_abstract_lef
prec_slice_CORNER.lib (committed)  timing model of mode func at SS, TT and FF
prec_slice.v                       netlist with scan, without fill and tap cells
prec_slice_CORNER.spef             parasitics, one extraction for every corner
prec_slice_MODE_CORNER.sdc         constraints of func and shift at each corner
prec_slice.pins (committed)        pin order by edge, from scripts/pin_order.tcl
=================================  ================================================

After a new final database, run ``make handoff-views``, which builds and
checks every view first, and commit the views together with the layout they
came from. To hand off another database, set HANDOFF_DB and HANDOFF_GDS on the
make command line.

Abstract
~~~~~~~~

The abstract is 202.014 x 136.080 um, the die of the block. Each of the 914
signal ports is a pin on the layer of its port shape (M4 on the east and west
edges, M5 and M7 on the north and south edges). VDD and VSS are M9 straps
2.0 um wide, four under each column of pads (21 shapes on VDD and 20 on VSS). M1 to M7 are obstructed over the whole block. M8 carries only
the block's own supply straps, which are listed as obstructions one by one, so
your M8 can pass between them but never across them. The build compares the
abstract with the database in size, pins, directions, layers, supply pins and
obstructions, and fails on any difference.

Timing models
~~~~~~~~~~~~~

Each model is written by write_timing_model in an OpenROAD session that loads
only its own corner, from the routed netlist with its extracted parasitics and
the functional constraints of that corner. With several corners loaded in one
session, the fast model would take the slow corner's clock-to-output delays and
hide hold misses at the top.

The constraints are read without set_driving_cell, because write_timing_model
counts a port's driving cell into every arc. At SS the BUFx4 on core_clk would
add 35 ps to each clock-to-output arc. The models therefore see a sharp edge at
every port, and your own cells drive the ports. The models carry no clock
uncertainty either, so the top's own uncertainty is the only one on their arcs.
VDD and VSS are supply pins (pg_pin), as in the abstract.

======  =======  ===========  ==========================
corner  voltage  temperature  cell libraries
======  =======  ===========  ==========================
SS      0.63 V   100 C        asap7sc7p5t \*_SS_nldm
TT      0.70 V   25 C         asap7sc7p5t \*_TT_nldm
FF      0.77 V   0 C          asap7sc7p5t \*_FF_nldm
======  =======  ===========  ==========================

The macros have a typical view only, which is read at every corner with the
10% derate of the functional constraints.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist contains the stitched scan chains and 57,744 cells in the build of
release 1.0.1. Fill and tap cells are left out. The build fails if any scan flop has its SI open or tied.

The parasitics come from extract_parasitics with the kit's rcx_patterns.rules.
ASAP7 has one set of extraction rules, so the SS, TT and FF files are the same
extraction under three names (hard links to prec_slice.spef).

Constraints
~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
and that arrival differs by corner. Each constraint file therefore holds one
mode at one corner. It is written by write_sdc after the mode's constraints
are read on the built tree. Every port delay that counts from a register's
clock pin is then resolved to a number. The pin's late arrival is added to a
-max input delay and its early arrival to a -min input delay, and output
delays have the same arrivals taken off. The files source nothing and name no
file of the build machine.

The mean arrivals at each corner are in the timing record of the release run
(runs/timing.rst). The arrivals are the same in func and shift. The build reads each file back
in a fresh OpenSTA session on the netlist and its parasitics, and fails on any
message or on any port whose slack differs from the session that wrote the
file. The worst slacks of these sessions equal the sign-off figures of the
same layout.

Note that the kit's clock-gate views (ICG) pass no clock edge in OpenSTA once
SE is held at 1, so in shift every register behind a clock gate would go
untimed. The timing sessions of the hand-off read run-time copies of the
sequential libraries without that condition, as sign-off does. Use such copies
when you time the block in shift.

Pin order
~~~~~~~~~

prec_slice.pins lists every signal port bit on a line of its own, with its
edge, its position along the edge, its direction, its layer and the x and y of
its centre in um. The edges follow in the order north, east, south and west,
and the pins of each edge are numbered west to east or south to north. VDD and
VSS are not listed, since they are straps across the block.

The file is written by scripts/pin_order.tcl from the pin shapes in the final
database, and the same script checks the return link before it passes. Every
rtn_out bit on the south edge must lie exactly under the rtn_in bit of the same
index on the north edge, on the same layer and with the same width, and both
buses must run in bit order from west to east. A misplaced bit fails the build.
