Return link held to its layers
==============================

In the second sign-off run 30.5 mm of the return link's 47 mm lay on M3 and
28% on the planned M5 and M7. The global router takes M3 because it is the
lowest vertical layer with free tracks and the cheapest in vias from an M1
pin. The installed OpenROAD sets routing layers for the whole block only, and
a non-default rule sets width and spacing, not layers.

groute.tcl now places an M3 routing blockage over the corridor
(x 55.54 to 89.46 um) outside the station rows, 0.54 um clear of the rows and
the corridor's edges, before global routing. Detailed routing keeps to it,
and the GDS has no M3 shape in those areas.

All runs below started from the second sign-off run's clock-tree database,
with the bus-plan check on the guides after global routing and on the wires
after detailed routing:

=====================  ==============  ==============  ==============  ==============
bus                    guides, before  guides, after   wires, before   wires, after
=====================  ==============  ==============  ==============  ==============
return link (M5/M7)    28%             86%             28%             87%
coefficient writes     74%             72%             75%             73%
=====================  ==============  ==============  ==============  ==============

Global-route overflow stayed 0, the total wire length grew from 384.8 to
388.8 mm and the vias from 545,565 to 548,166. With one repair pass the
legalization reroute sent 123 nets round the bank macros (25 before), and
slow setup fell from +9.5 to -45.8 ps after routing, so global route now
repairs twice. One net that the first reroute detoured (58 to 103 um) still
had 328 ps of slew against 320 ps after routing in that build; the third
sign-off run's layout had no such net.

The four short buses (symbols in, crossbar to lanes, channel in, precoded
out) had 24% to 46% on their planned layers with or without the blockage.
Their length is mostly pin access, hold-buffer chains and hops into their
registers, so the bus plan now holds them to the signal layers only.
