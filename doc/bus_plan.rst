prec_slice long buses
=====================

Six buses in prec_slice cross a large part of the block: the 320-bit return
link, the symbol, channel and output ports, the crossbar outputs to each
applier lane and the coefficient write bus. Each is registered so that no
wire of it spans more than one core_clk cycle, and each is planned on the
layers whose preferred direction it follows. In ASAP7 the odd metal layers
are vertical and the even ones horizontal, and the flow routes signals on M2
to M7 only, so north-south buses are planned on M5 and M7 and east-west buses
on M4 and M6. The four short buses (symbols in, crossbar to lanes, channel in
and precoded out) are mostly pin access and hops into their registers, so
they are held to the signal layers only, as the section on short runs below
explains.

Bus table
---------

A flop station is a register on every bit of the bus. The cycles column gives
the core_clk edges from the bus's source (its pin or launch register) to the
register that ends it. For a pipeline of n stations that is n.

.. list-table::
   :header-rows: 1
   :widths: 13 20 25 8 22 8

   * - bus
     - width
     - route
     - layers
     - flop stations
     - cycles
   * - return link
     - 320 in, 320 out
     - rtn_in window on the north edge, down the corridor (x 55 to 90 um),
       rtn_out window on the south edge
     - M5, M7
     - 2: u_rtn stn1_q at 75% of the core height, stn2_q at 25%
     - exactly 2
   * - symbols in
     - 42: sym_in_data 40, sym_in_valid, sym_in_ready
     - west pins at mid-height to the stream buffer channel
     - M2 to M7, short run
     - 1: stream_buf input register, sym_in_ready output register
     - 1
   * - crossbar to lanes
     - 34 a lane: sym 24, sym_valid, start, set, group 4, zero, sof, eof
     - band_xbar to the applier lane, across the corridor
     - M2 to M7, short run
     - register at each end: band_xbar lane register, lane symbol window
       and control
     - 1
   * - coefficient writes
     - 79: wr_data 64, wr_addr 7, wr_en 8
     - fact_engine write register along the four bank columns, to set A
       and set B
     - M4, M5, M6
     - 1: fact_engine write register
     - 1
   * - channel in
     - 67: chan_in_data 64, chan_in_valid, chan_in_last, chan_in_ready
     - north pins between the ingest RAMs to chan_ingest
     - M2 to M7, short run
     - 1: chan_ingest input register, chan_in_ready output register
     - 1
   * - precoded out
     - 38: prec_out_data 36, prec_out_valid, prec_out_ready
     - out_merge to the east pins
     - M2 to M7, short run
     - 1: out_merge output register, prec_out_ready into the FIFO pop logic
     - 1

Note that the crossbar carries 34 bits a lane, not about 30, and that with
LANES = 2 there are two such buses, 68 bits in all. prec_out_ready is not
registered at the pin. It enters the out_merge pop logic and the SAT_COUNT
event directly, and it still meets a register within the cycle.

How the figures follow
----------------------

Return link
~~~~~~~~~~~

The width and the two cycles are fixed by the prec_slice interface
specification, section Return link. Each of the two stations of rtn_pipe is
one scan flop (SDFHx1, inverting) and the INVx3 that drives the corridor wire
behind it. Station 1 is also fed through a BUFx2 port buffer. The stations sit
at three quarters and one quarter of the 131.8 um core height, so the bus
falls into spans of about 33, 66 and 33 um. The pins alternate between M5 and
M7, a pair every 0.192 um, which is four M5 tracks (0.048 um) and three M7
tracks (0.064 um). 160 pairs then fill a window of 30.6 um (x 57.1 to 87.8 um)
inside the corridor. Because no other cell is placed in the corridor, the
wires can run straight down on the two vertical layers of the pins.

Symbols in
~~~~~~~~~~

sym_in_data is 40 bits wide (prec_slice interface specification, section
Symbols in), and sym_in_valid and sym_in_ready make 42. The data bits go
straight into the stream_buf input register, and sym_in_ready comes from a
register. sym_in_valid passes the accept and ready logic before it reaches its
registers, as does the beam field that selects the next ready value. The pins
are on M4 at mid-height of the west edge, between the two halves of the west
stream buffer column.

Crossbar to lanes
~~~~~~~~~~~~~~~~~

band_xbar registers one beam-symbol (24 bits) and its valid for each lane,
with the vector's start, set, group (4 bits), zero, sof and eof, 34 bits in
all. The lane captures them in its three-symbol window and its control, and
start and set also reach the set counters of coef_bank. The crossbar and the
lane's launch registers are placed close together, so the bus is short.

Coefficient writes
~~~~~~~~~~~~~~~~~~

The engine writes one 64-bit word a cycle with a 7-bit address
({group, position}) and one enable for each of the 8 banks, 79 bits. Each data
and address bit drives the same pin of all 8 banks, and each enable drives one
bank. The bank columns start at x 108.8, 136.0, 163.2 and 190.4 um, so the bus
runs east along them on M4 and M6 and drops to the set A and set B rows on M5.

Channel in
~~~~~~~~~~

chan_in_data is 64 bits, and chan_in_valid, chan_in_last and chan_in_ready
make 67. The pins are on M5 in the channel between the ingest RAMs, and the
chan_ingest input register sits under them.

Precoded out
~~~~~~~~~~~~

prec_out_data is 36 bits (prec_slice interface specification, section Precoded
out), and prec_out_valid and prec_out_ready make 38. Data and valid leave from
the out_merge output register. From release 1.1 the sat, i and q bits pass one
gate of the beam mute after it, whose inputs are the data flop and muted_q of
the same register, so the bus still has one register stage. The check allows
that gate only with the bit's own data flop and muted_q as its inputs. The pins are on M4
on the east edge near y 87 um, above the bank columns.

Holding the layers
------------------

The return link is the only bus that needs help from the flow to stay on its
layers. Left free, the global router gives most of it to M3, because M3 is
the lowest vertical layer with free tracks and a wire from an M1 pin reaches
it with the fewest vias. Without help, 30.5 mm of the 47 mm of the return
link lay on M3.

OpenROAD sets routing layers only for the whole block (``set_routing_layers
-signal`` and ``-clock``). It has no layer range for a single net, and a
non-default rule changes width and spacing, not layers. The flow therefore
holds the return link by area. Before global routing, flow/groute.tcl places
an M3 routing blockage over the corridor (x 55.54 to 89.46 um) at every
height outside the station rows, from the south edge of the die to the north
edge. M5 and M7 are then the only vertical layers there. M2, M4 and M6 stay
open, so other nets can still cross the corridor from east to west.

The blockage keeps 0.54 um (two rows) clear of the station rows and of the
edges of the corridor. The station rows keep M3 for pin access and for the
via stacks of the rails, whose M3 pads sit on the row edges, and the cells
beside the corridor keep their M3 tracks. The blockage is written to the
database and the DEF and is kept through detailed routing. The GDS stream
leaves routing blockages out, so the layout gains no shape from it.

The settings are in the bus layers group of flow/settings.tcl:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - setting
     - value
     - meaning
   * - ``corridor_blocked_layers``
     - M3
     - layers blocked over the corridor outside the station rows
   * - ``corridor_block_margin``
     - 0.54 um
     - clearance to the station rows and to the edges of the corridor

Short runs
----------

Symbols in, crossbar to lanes, channel in and precoded out are short, and
most of their length is pin access, hold buffer chains and turns near the
registers. None of them can have 70% of its length on the layers of one
direction, so the plan gives them no layer rule. In the bus table their
layers read "M2 to M7", and the check measures them on every signal layer,
so only the M7 limit applies to them. The report line of the check gives the
reason for each bus. These figures are from the routed database of the
second sign-off run (commit 986be51), before the blockage:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - bus
     - length
     - on nets whose pins lie 10 um or more apart
     - pins spread east-west
     - pins spread north-south
   * - symbols in
     - 857 um
     - 34%
     - 123 um
     - 157 um
   * - crossbar to lanes
     - 1033 um
     - 87%
     - 340 um
     - 533 um
   * - channel in
     - 2480 um
     - 31%
     - 256 um
     - 503 um
   * - precoded out
     - 1326 um
     - 80%
     - 589 um
     - 463 um

Symbols in and channel in carry two thirds of their length on nets with pins
less than 10 um apart, which are the hold buffer chains behind the input
pins and the hops into the registers. Crossbar to lanes and precoded out do
have longer nets, but these run north-south as much as east-west. The 12
long crossbar nets run between y 57 and 111 um near x 147 um, because the
placer put the launch registers beside the lane (see As placed). The
precoded out buffers sit together near x 199 um and fan out along the east
edge to pins spread over 26 um in y. A route of this shape can't have 70% of
its length on M4 and M6.

Measured on the released layout
-------------------------------

The bus-plan check on the final database of the release run (release 1.0,
commit 77379e2) gives the figures below. Every bus has the width, stations and cycles of the
table, and both return-link stations hold 320 flops in bit order inside the
corridor.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 18 32

   * - bus
     - planned layers
     - routed length
     - on planned layers
     - stations and cycles
   * - return link
     - M5, M7
     - 47.1 mm
     - 87% (39.5 mm on M5, 2.9 mm on M3 in the station rows)
     - station 1 in 30 rows at 75% of the core height, station 2 in 17 rows
       at 25%, 2 cycles
   * - coefficient writes
     - M4, M5, M6
     - 20.2 mm
     - 77%
     - 1 register, 1 cycle
   * - symbols in
     - M2 to M7
     - 0.73 mm
     - 100%
     - 1 register, 1 cycle
   * - crossbar to lanes
     - M2 to M7
     - 0.86 mm
     - 100%
     - register at each end, 1 cycle
   * - channel in
     - M2 to M7
     - 1.11 mm
     - 100%
     - 1 register, 1 cycle
   * - precoded out
     - M2 to M7
     - 1.32 mm
     - 100%
     - 1 register, 1 cycle

Before the blockage, in the second sign-off run (commit 986be51), the return
link had 28% of its 47 mm on M5 and M7 and 30.5 mm on M3.

Checking the layers at global route
-----------------------------------

The check can also read the route guides of a database after global
routing, before any wire exists:

.. code-block:: text

   BUS_PLAN_LAYERS=guides BUS_PLAN_DB=build/flow/lanes1/5_groute.odb openroad -exit -no_init scripts/bus_plan.tcl

A guide is one gcell wide, and its length is counted from the centre of its
first gcell to the centre of its last. Without ``BUS_PLAN_LAYERS``, or with
``wires``, the check measures routed wires. A database without guides then
fails in the same way as one without wires.

For every bus the check also prints a line that is not judged. It gives the
share of the length on nets whose pins lie 10 um or more apart, the share of
that length on the planned layers, and how far those pins spread east-west
and north-south. You can use it to tell a long run that left its layers from
a short bus that is mostly pin access.

Registers as named in the netlist
---------------------------------

Synthesis names a register after the port that it drives, so several bus
registers carry the name of the far end. The check finds them by these names
and confirms each by its connections.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - bus
     - register
     - instances (n is the lane, i and k the bit)
   * - return link
     - station 1, station 2
     - ``u_rtn.stn1_q[i]``, ``rtn_out[i]``
   * - symbols in
     - input register, ready
     - ``u_sbuf.g_beam[0].u_rf.wdata[k]``, ``u_sbuf.in_beam[k]``,
       ``u_sbuf.in_valid``, ``sym_in_ready``
   * - crossbar to lanes
     - launch register
     - ``g_lane[n].u_lane.sym[k]``, ``.sym_valid``, ``.start``, ``.set``,
       ``.group[k]``, ``.sof``, ``.eof``, ``g_lane[n].u_lane.u_ctrl.zero``
   * - coefficient writes
     - write register
     - ``bank_wr_data[k]``, ``bank_wr_addr[k]``, ``u_bank.g_bank[k].u_rf.wen``
   * - channel in
     - input register, ready
     - ``u_ingest.g_ram[0].u_ram.wdata[k]``, ``u_ingest.in_last_q``,
       ``u_ingest.in_valid_q``, ``chan_in_ready``
   * - precoded out
     - output register
     - ``prec_out_data[k]``, ``prec_out_valid``

Checking the layout
-------------------

scripts/bus_plan.tcl holds a database to the table. You run it on the routed
database of a stage directory with ``make bus-plan``, or on any database with

.. code-block:: text

   BUS_PLAN_DB=build/flow/lanes1/7_eco.odb openroad -exit -no_init scripts/bus_plan.tcl

It finds each bus by its port names and by the registers above, and traces the
netlist from end to end. For every bus it checks the width, the flop stations
and the cycles that follow from them, and for the crossbar it also checks that
there is one bus for each of the LANES lanes. For the return link it follows
every rtn_in[i] through buffers and inverters and requires exactly two flops,
in the order stn1_q[i] then stn2_q[i], before rtn_out[i], with an even number
of inversions. Each station must hold 320 flops inside the corridor, in bit
order along every row, with its rows centred within 5% of the core height of
its planned height.

On a routed database it also measures the routed length of each bus on
every layer. A bus holds to its layers when at least 70% of its wire length
lies on the layers in the table and no wire or via of it reaches above M7.
The remaining 30% leaves room for pin access on M1 to M3 and for the short
hops at the registers. The nets measured run from the bus's source pin or
register through buffers and inverters to the cells that it drives.

The script prints one line for every item, ``ok`` or ``FAIL``, and ends with
``bus_plan: PASS`` or ``bus_plan: FAIL``. It exits non-zero on any failure,
on a missing database and on an error during the trace. A database without
routed wires, such as a placed one, fails unless you set
``BUS_PLAN_UNROUTED=allow``. The layer items are then skipped and reported
as not checked.

As placed
---------

The placer does not keep the crossbar and the engine write register where the
floorplan draws them. The crossbar's start, set, group, zero and sof registers
sit east of the corridor at x 144 to 152 um, and about a fifth of the lane's
flops lie west of it. The engine write register sits between the set A bank
columns (x 99 to 174 um, y 47 to 68 um), not beside the engine, so its long
wires run into the register rather than out of it. Both remain one cycle from
register to register, which is what the table requires.

After clock tree synthesis, hold repair puts a chain of buffers between the
write register and every bank pin, 9 deep on average and 14 at most, because
every fakeram input needs about 50 ps of hold. The check follows such chains
to any depth.
