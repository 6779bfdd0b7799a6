First route: macro pins off track and return-link hold
======================================================

The flow from placement to GDS ran first on commit a231069's RTL with the
stage scripts that commit 43e5b39 adds, before its floorplan fixes.

Detailed routing stopped at the bank columns::

   [ERROR DRT-0255] ... no path found (wdata_in, wmask_in, rclk of a bank column)
   Error: droute.tcl, 19 DRT-0255

Every macro stood 8 to 24 nm off the M4 track grid, because the core started at
1.08 um, which is on the 0.27 um rows but not on the 0.048 um M4 tracks. A copy
of the global-routed database with the 18 macros moved by -40 to +56 nm onto
the tracks routed with no violation. The floorplan now starts the core at
2.16 um, a multiple of both, and keeps each macro's M4 pins on the tracks; a
28 um stream buffer cannot be both on the grid and flush with the north edge,
so the north pair stands up to one track below it. make place now fails on a
macro pin off its track.

Timing of that routed copy (WNS / TNS in ps):

====================================  ==============  =================  ============  =================
stage                                 SS setup        SS hold            FF setup      FF hold
====================================  ==============  =================  ============  =================
after the tree and repair             +7.5 / 0        -30.2 / -7,164     +191 / 0      -36.6 / -9,776
global route                          -33.1 / -804    -41.4 / -10,816    +184 / 0      -47.5 / -13,023
detailed route, extracted             -9.0 / -17      -54.2 / -10,909    +185 / 0      -53.9 / -12,627
====================================  ==============  =================  ============  =================

Routed: 0 global-route overflow, 0 router DRC markers, 61,831 cells, 52.0%
utilization, GDS of 85.8 MB. 320 of the 321 hold misses at global route were
the return-link inputs into station 1, which the floorplan freezes::

   0.00  468.91 v input external delay
        528.87   data arrival time      (rtn_in[238] through its port buffer)
        563.86 ^ u_rtn.stn1_q[238]$_DFF_P_/CLK

Station 1 is clocked about 95 ps after the mean arrival that the port budget
counts from, and the input's minimum delay is 0. Each return-link input now
has two HB4xp67 delay cells after its port buffer inside the frozen station
(about 80 ps at FF and 160 ps at SS early), which leaves the input's setup
with several hundred ps to spare. The other setup misses were four endpoints
on the MAC2 loop.

Clocks of the routed copy, insertion and skew in ps:

=========  ==============  =======  ==============  =======
clock      SS insertion    SS skew  FF insertion    FF skew
=========  ==============  =======  ==============  =======
core_clk   350 to 625      275      206 to 372      166
axi_clk    470 to 554      84       254 to 298      44
=========  ==============  =======  ==============  =======

The core_clk skew comes from the tree builder balancing gated against
ungated branches with long delay chains, which cost 3,141 hold buffers
(3.2% of the area). It is the next thing to improve in the tree. Scan chains
came out at 915 or 916 flops on core_clk and 357 on axi_clk, and the scan
shift simulation passed on the routed netlist.
