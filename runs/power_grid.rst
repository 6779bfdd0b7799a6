Power grid sized from a drop budget
===================================

The second sign-off run measured 7.63% of static drop on VDD (53.4 mV at
u_sbuf.g_beam[3]) and 7.31% on VSS (51.2 mV at u_bank.g_bank[7]) against
3%. OpenROAD's analyze_power_grid with sign-off's resistances, instance powers
and bump points reproduced 53.37 and 51.19 mV. Solving the grid netlist that
it writes split the drop by segment:

=========================  =================  ===========  ===================
worst macro                bump, M9, M8 mesh  M7 to M5     macro M4 pins, V4
=========================  =================  ===========  ===================
VDD, u_sbuf.g_beam[3]      34.8 mV            15.1 mV      3.5 mV
VSS, u_bank.g_bank[7]      44.3 mV            5.2 mV       1.7 mV
=========================  =================  ===========  ===================

The M8 mesh (1.6 um straps on a 40 um pitch) carried most of it, because the
edge macros sit 13 um (west, VDD) and 20 um (east, VSS) beyond the last pad
column. M9 took under 0.8 mV. Feeding the old straps at a denser set of
points moved the result by under 0.05%.

The new grid (flow/pdn.tcl, derived in the plan's power grid section) was
first judged by rebuilding only the grid on the second run's routed database
and running sign-off's ir check on it alone with a configuration that
differed only in paths: 1.51% on VDD (10.6 mV at u_sbuf.g_beam[0]) and 1.69%
on VSS (11.9 mV at u_bank.g_bank[7]). That database had new straps over old
wires, so only its ir result counts. On the routed design of the third
sign-off run the check read 1.51% on VDD and 1.94% on VSS (13.6 mV at a macro
clock buffer beside the east banks).

Signal tracks taken by the grid, as full-length track equivalents:

=====  ========================  =========================
layer  corridor, before/after    elsewhere, before/after
=====  ========================  =========================
M5     67 / 67 of 729            405 / 556 of 3,390
M6     332 / 172 of 2,059        328 / 171 of 2,059
M7     76 / 50 of 547            336 / 466 of 2,542
=====  ========================  =========================

Global routing of the same clock-tree database with only the grid replaced
ended without overflow in both cases. The kit's KLayout deck, run on the
M4 to M9 grid shapes alone, found only via-enclosure markers that sign-off
does not judge (764, against 147 with the old grid). Sign-off's drc check
passed on the routed design of the third run.
