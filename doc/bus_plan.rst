prec_slice long buses
=====================

Six buses in prec_slice cross a large part of the block: the 320-bit return
link, the symbol, channel and output ports, the crossbar outputs to each
applier lane and the coefficient write bus. Each is registered so that no
wire of it spans more than one core_clk cycle, and each is planned on the
layers whose preferred direction it follows. In ASAP7 the odd metal layers
are vertical and the even ones horizontal, and the flow routes signals on M2
to M7 only, so north-south buses are planned on M5 and M7 and east-west buses
on M4 and M6.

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
     - M4, M6
     - 1: stream_buf input register, sym_in_ready output register
     - 1
   * - crossbar to lanes
     - 34 a lane: sym 24, sym_valid, start, set, group 4, zero, sof, eof
     - band_xbar to the applier lane, across the corridor
     - M4, M6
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
     - M5, M7
     - 1: chan_ingest input register, chan_in_ready output register
     - 1
   * - precoded out
     - 38: prec_out_data 36, prec_out_valid, prec_out_ready
     - out_merge to the east pins
     - M4, M6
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
stream buffer column, so the bus runs east-west on M4 and M6.

Crossbar to lanes
~~~~~~~~~~~~~~~~~

band_xbar registers one beam-symbol (24 bits) and its valid for each lane,
with the vector's start, set, group (4 bits), zero, sof and eof, 34 bits in
all. The lane captures them in its three-symbol window and its control, and
start and set also reach the set counters of coef_bank. The path from the
crossbar in the stream buffer channel to the lane east of the corridor is
east-west, so it is planned on M4 and M6.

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
chan_ingest input register sits under them, so the bus is vertical.

Precoded out
~~~~~~~~~~~~

prec_out_data is 36 bits (prec_slice interface specification, section Precoded
out), and prec_out_valid and prec_out_ready make 38. Data and valid leave from
the out_merge output register. The pins are on M4 on the east edge near
y 87 um, above the bank columns, so the bus runs east-west.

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

   BUS_PLAN_DB=build/flow/lanes1/6_final.odb openroad -exit -no_init scripts/bus_plan.tcl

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
