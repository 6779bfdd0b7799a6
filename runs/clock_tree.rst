Clock tree built by script
==========================

The stock tree builder left the core_clk tree with up to 23 buffer levels and
1,110 buffers. It builds one tree for the clock gates and one for the
registers and then pads the faster with delay buffers: 16 BUFx12f (about
165 ps) at the root of the core_clk register tree and 9 BUFx4 at the axi_clk
root. Placement had left the 150 clock gates at their enable logic, far from
their registers (clock_gate_9 at (22.8, 85.6) um with registers spread over
x 7 to 148 um), and every gate drove a single buffer.

flow/cts.tcl now builds the tree itself: an equal-depth trunk, then a group
buffer, a branch buffer or clock gate and a leaf buffer above every register,
gates moved to their leaves, sized and cloned (150 gates become 218), a leaf
buffer for each macro clock pin and a leaf for each return-link station row.
The plan's clocking section gives the structure.

The figures were measured on placement estimates (M5 wires), one corner a
session, on the placed database of the second sign-off run's scripts. The
same measurement on the second sign-off run's routed database reproduced
sign-off's figures (814 and 357 port registers, 70.9 ps port skew, 113.5 ps
slew on 67 pins, -25.6 ps station hold).

==================================  =====================  =====================
item                                stock tree             scripted tree
==================================  =====================  =====================
core_clk mean arrival, SS           515 ps (418 to 597)    340 ps (307 to 352)
axi_clk mean arrival, SS            541 ps                 342 ps
port registers from mean, core_clk  73.2 / 58.8 / 51.5 ps  10.7 / 8.3 / 9.5 ps
(SS / TT / FF)
worst clock-pin slew, SS / TT       185.6 / 183.3 ps       49.8 / 42.8 ps
station scan-link hold, FF          -35.0 ps (11 miss)     +21.1 ps
hold buffers added by repair        2,914                  1,471
timing repair time                  554 s                  130 s
==================================  =====================  =====================

After repair the tree stage ended with no negative slack at either corner
(slow setup +10.7 ps, fast hold +9.2 ps). The routed result is in
third_signoff.rst: sign-off measured 12.0 ps of port-register skew at SS and
36.4 ps of clock-pin slew at TT.

A first routing attempt on this tree stopped in global route with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (158, 109)
usage=65535 limit=3400`` in the incremental reroute after repair. The same
error came with and without the corridor blockage, so global route now runs a
full reroute after each repair pass, which takes under a minute.
