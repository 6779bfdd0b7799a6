prec_slice design plan
======================

prec_slice precodes one cluster of 8 adjacent beams of the multibeam gateway
modulator. Four slices make up the 32 beams of a chip. For every symbol vector
``s`` (one 12-bit I/Q symbol per beam) the slice computes the regularized
zero-forcing output

.. math::

   x = (H^H H + \alpha I)^{-1} H^H s

where ``H`` is the 8 x 8 channel matrix of the vector's user group. ``H`` is
tridiagonal in band order (each beam and its two neighbours), so the Gram
matrix ``G = H^H H + alpha I`` is pentadiagonal and factors as
``G = L D L^H`` with ``L`` unit lower triangular with two subdiagonals.
Out-of-cluster neighbours are not cooperated with: ``H[0][-1]`` and ``H[7][8]``
do not exist and their terms are zero.

The block is flat, one level named prec_slice, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), about 50,000 cells plus 18 SRAM macros.
The ports, registers and every behaviour seen from outside are specified in
the prec_slice interface specification. This document gives the
algorithm, the fixed-point formats, the architecture, clocking, resets,
floorplan and power grid.

Algorithm
---------

The slice applies ``x`` in four steps, all complex multiply-accumulates.

======  ==========================  ===============================================  ==============
step    name                        operation                                        order
======  ==========================  ===============================================  ==============
C       conjugate channel band      t_b = sum over r = b-1..b+1 of conj(H_rb) s_r    0..7
F       forward substitution        z_b = t_b - L_b,b-1 z_b-1 - L_b,b-2 z_b-2        0..7, recursive
S       D inverse scaling           w_b = z_b / D_b                                  0..7
B       back substitution           x_b = w_b - conj(L_b+1,b) x_b+1                  7..0, recursive
                                    - conj(L_b+2,b) x_b+2
======  ==========================  ===============================================  ==============

The factorization engine computes ``G``, ``L``, ``D`` and the reciprocal of
``D`` once for every user group of a channel set.

Fixed-point arithmetic
----------------------

Every value is an integer. The reference model (model/prec_model.py) and the
RTL compute the same integers, bit for bit. The following operators are used.

==================  ==========================================================
operator            meaning
==================  ==========================================================
``rnd(x, n)``       ``floor((x + 2**(n-1)) / 2**n)``, round half up, n >= 1
``satW(x)``         clamp x to ``[-2**(W-1), 2**(W-1) - 1]``
``cmul(a, b)``      exact complex product ``(ar br - ai bi, ar bi + ai br)``
``cmulc(a, b)``     exact ``conj(a) b``: ``(ar br + ai bi, ar bi - ai br)``
``Re(a)``           real part
==================  ==========================================================

``rnd`` and ``sat`` act on each part of a complex value. Products and sums are
exact until the one ``rnd`` that ends each formula.

Formats
~~~~~~~

==============================  ========  =========================  ===============================
quantity                        bits      scale                      range
==============================  ========  =========================  ===============================
symbol ``s`` (I, Q)             12        1 LSB = 1 symbol unit      -2048 .. 2047
channel ``H`` (I, Q)            16        2**-14 (Q2.14)             -2 .. 2
regularization ``alpha``        17        2**-16, unsigned           0 .. 2
Gram ``G``, pivot ``D``         32        2**-24                     signed, ``D >= 2**12``
numerator ``v``                 32        2**-24                     signed
``L`` (I, Q)                    16        2**-13 (Q3.13)             saturated
``1/D``                         16 + 5    mantissa ``m``, shift      ``m`` in 32768..65535
``t, z, w, x`` (I, Q)           20        2**-4 symbol units         saturated except ``t``
output ``y`` (I, Q)             15        1 symbol unit              saturated
==============================  ========  =========================  ===============================

The output keeps the input's unit and has 3 bits of headroom, so a precoder
gain of up to 8 passes unclipped. The internal 20-bit words carry 4 bits below
the symbol unit and saturate at 16 times the input's full scale.

Gram matrix
~~~~~~~~~~~

A record gives, for each band position ``b``, the row entries
``a_b = H_b,b-1``, ``d_b = H_b,b`` and ``c_b = H_b,b+1``. ``a_0`` and ``c_7``
are ignored and taken as zero, as is any term whose index lies outside 0..7.
With ``alpha`` the sum of the common and the group's regularization:

.. code-block:: text

   gd_b = rnd(|c_b-1|^2 + |d_b|^2 + |a_b+1|^2 + alpha * 2**12, 4)     G_b,b    (real)
   g1_b = rnd(cmulc(c_b-1, d_b-1) + cmulc(d_b, a_b), 4)                G_b,b-1  b = 1..7
   g2_b = rnd(cmulc(c_b-1, a_b-1), 4)                                  G_b,b-2  b = 2..7

Banded LDL with reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``j = 0..7`` in order, with ``L1_j = L_j,j-1``, ``L2_j = L_j,j-2`` and
their numerators ``v1_j`` and ``v2_j`` (all zero where an index is below 0):

.. code-block:: text

   D_j    = gd_j - rnd(Re(cmulc(L1_j, v1_j)) + Re(cmulc(L2_j, v2_j)), 13)
   D_j    = max(D_j, 2**12)                                  pivot floor, counted
   p_j    = floor(log2(D_j))
   m_j    = min(floor(2**(p_j + 16) / D_j), 65535)
   sh_j   = p_j - 8
   v1_j+1 = g1_j+1 - rnd(cmulc(L1_j, v2_j+1), 13)            (g1_1 when j = 0)
   v2_j+2 = g2_j+2
   L1_j+1 = sat16(rnd(v1_j+1 * m_j, sh_j + 11))              j + 1 <= 7
   L2_j+2 = sat16(rnd(v2_j+2 * m_j, sh_j + 11))              j + 2 <= 7

Before the floor, ``D_j`` can fall far below zero when an earlier pivot was
floored and ``L`` saturated. Its bound is ``-(11 * 2**30 + 9) <= D_j < 2**29``,
so it is computed in 36 bits and only the floored value fits 32 bits. A pivot
is counted as clamped when it was below ``2**12``.

``m_j * 2**(8 - p_j)`` approximates ``2**24 / D_j``, the reciprocal of the
pivot in real units, with 16 significant bits. The pivot floor keeps the
reciprocal finite for a singular channel with no regularization. The
recursion uses the stored, rounded ``L`` values, so the applied factors are
exactly those that the engine wrote.

Apply
~~~~~

For a vector ``s_0..s_7`` (``s_-1 = s_8 = 0``):

.. code-block:: text

   t_b = rnd(cmulc(c_b-1, s_b-1) + cmulc(d_b, s_b) + cmulc(a_b+1, s_b+1), 10)
   z_b = sat20(rnd(t_b * 2**13 - cmul(L1_b, z_b-1) - cmul(L2_b, z_b-2), 13))      b = 0..7
   w_b = sat20(rnd(z_b * m_b, sh_b))                                                b = 0..7
   x_b = sat20(rnd(w_b * 2**13 - cmulc(L1_b+1, x_b+1) - cmulc(L2_b+2, x_b+2), 13)) b = 7..0
   y_b = sat15(rnd(x_b, 4))

``z_-1 = z_-2 = x_8 = x_9 = 0``. ``t_b`` cannot overflow 20 bits (its bound is
3 * 2**17). The output's ``sat`` flag is set when either part of ``y_b`` was
clamped. A vector whose group has no coefficients is output as zeros with
``sat`` clear.

Accuracy against floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model compares the fixed-point output with a double-precision solution of
the same equation on random conditioned channels. The figures are in
`Model accuracy`_ below.

Architecture
------------

=============  ==============  ===================================================  =========================
instance       module          function                                             memories
=============  ==============  ===================================================  =========================
u_ingest       chan_ingest     64-bit channel stream into two ping-pong buffers     2 x fakeram_256x64
u_fact         fact_engine     Gram matrix, banded LDL, reciprocal, bank writes     none
u_bank         coef_bank       8 coefficient banks, 4 roles x 2 sets, set states    8 x fakeregfile_128x64
u_sbuf         stream_buf      8 beam FIFOs, alignment by sequence number           8 x fakeregfile_64x64
u_xbar         band_xbar       one beam-symbol a step to each lane in band order    none
u_lane[N]      applier_lane    4 complex MACs, steps C, F, S, B, output rounding    none
u_out          out_merge       output FIFO with credits, 36-bit output port         none
u_regs         axi_regs        AXI4-Lite slave, group table, regularization         none
u_rtn          rtn_pipe        320-bit pass-through with two flop stations          none
=============  ==============  ===================================================  =========================

Every SRAM, clock gate and reset synchronizer sits behind a wrapper
(ram_256x64, rf_128x64, rf_64x64, clk_gate, rst_sync). The parameter LANES
(1 or 2) sets the number of applier lanes. One lane gives one beam-symbol
every two cycles (8 beams at 62.5 Mbaud). Two lanes take alternate vectors,
one cycle out of phase, and double the rate.

Lane schedule
~~~~~~~~~~~~~

A lane advances one band position (a step) every two cycles. Each of its four
complex MACs takes one complex product a cycle, so a step has 8 product slots
and uses all of them.

.. list-table::
   :header-rows: 1

   * - MAC
     - slot 0
     - slot 1
     - bank word read each step
   * - MAC0 (C)
     - conj(H_b-1,b) s_b-1
     - conj(H_b,b) s_b
     - C1: H_b-1,b and H_b,b
   * - MAC1 (C, S)
     - conj(H_b+1,b) s_b+1
     - m z of an earlier position
     - C2: H_b+1,b, m_b, sh_b
   * - MAC2 (F)
     - L_b,b-1 z_b-1, inside the loop
     - L_b+1,b-1 z_b-1, next step's term
     - LF: L_b,b-1 and L_b+1,b-1
   * - MAC3 (B)
     - conj(L_b+1,b) x_b+1, inside the loop
     - conj(L_b+1,b-1) x_b+1, next step's term
     - LB: L_b+1,b and L_b+1,b-1

Each bank word holds the two coefficients that its MAC needs in one step, so
each bank is read once a step. ``m_b`` and ``sh_b`` are read with C2 and
delayed to the S slot.

The F and B recursions each close in two cycles: the new ``z`` (or ``x``)
passes a complex multiply, the accumulation, rounding and saturation, and is
registered in time for the next step. Partial products are kept in
carry-save form, the pending accumulator (the term computed one step earlier,
still exact) joins the same tree, and one register separates the tree from the
final adder. No other stage is in the loop. Interleaving vectors to relax the
loop would break the latency bound. C, S and the output are feed-forward and
are pipelined as the latency budget allows.

S writes ``w`` into two 8-entry buffers that alternate by vector, because
``w_0`` waits about 29 cycles for B, longer than the 16-cycle vector period.
B starts on a vector once its ``w_7`` is written and overlaps C and F of the
next vector.

Coefficient banks and sets
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==========================  =======================================
bank role  word at address g*8 + b     bits
=========  ==========================  =======================================
C1         H_b-1,b ; H_b,b             [31:0] H_b-1,b, [63:32] H_b,b
C2         H_b+1,b ; 1/D_b             [31:0] H_b+1,b, [47:32] m_b, [52:48] sh_b
LF         L_b,b-1 ; L_b+1,b-1         [31:0] L_b,b-1, [63:32] L_b+1,b-1
LB         L_b+1,b ; L_b+1,b-1         [31:0] L_b+1,b, [63:32] L_b+1,b-1
=========  ==========================  =======================================

Each complex value is {Q[15:0], I[15:0]}. Entries whose index lies outside
0..7 are written as zero. The eight banks form two coefficient sets, A and B,
of the four roles. Each set is free, writing, ready or active. The rules that
the host sees are in the interface specification. Inside the slice:

- The engine starts on a filled ingest buffer only when one set is free and
  no set is writing or ready, so at most one set is ready.
- A set carries the frame number that its channel set names and a 16-bit map
  of the groups it holds.
- Each vector carries its set through the lane. The set that was active
  before a swap becomes free once the last vector that reads it has made its
  last bank read.
- With two lanes, each bank's read port serves the lanes on alternate cycles.

Factorization engine
~~~~~~~~~~~~~~~~~~~~

The engine is the one control-heavy unit. It runs once a frame, so it is
built small and sequential. For each record of a set it samples the group's
enable and the regularization from the register block, then runs the LDL
recursion position by position. It reads the channel words that each step
needs from the ingest buffer again rather than holding the record in flops,
and forms the Gram terms of a position when the recursion reaches it. One
pipelined real multiplier serves the Gram terms, the numerators and the ``L``
values. A restoring divider gives the mantissa of the reciprocal, 17 quotient
bits before the limit to 65535. The engine writes one bank word a cycle and
needs at most 600 cycles a record. A later record of a group replaces an
earlier one, and a later disabled record removes the group from the set.

Stream buffers and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each beam has a 64-entry buffer (fakeregfile_64x64) holding
{seq, eof, sof, group, q, i}. The head of each buffer is prefetched into a
register, so the eight heads' sequence numbers can be compared every cycle.
When all eight buffers hold a head, the oldest sequence number among the
heads, by the modulo-128 difference, names the next vector. If every head
carries it, the vector is complete and goes to a lane. Otherwise the heads
that carry it are discarded as an incomplete vector. In recovery, from a
core reset until the first complete vector, the newest sequence number names
the vector instead, and every beam drops its symbols older than it at once,
so the vectors split by the reset cost a few cycles in all and start no
frame. The band crossbar then sends the lane one beam-symbol a step, and the
lane keeps its own window of three symbols.

Output
~~~~~~

A lane produces ``y_7`` down to ``y_0``, one every two cycles. out_merge holds
them in a 36-bit FIFO of 32 entries a lane. A vector starts in a lane only
when 8 FIFO entries are free and not promised to a vector in flight, so the
lanes never stall and backpressure reaches the input through the stream
buffers.

From release 1.1 the output register carries the beam mute. The mask crosses
from axi_clk to core_clk in u_out, where mute_core_q loads BEAM_MUTE on every
core_clk edge. axi_clk is core_clk divided by 2 and its edges are core_clk
edges, so the crossing is a single-cycle path of the divided clock's phase,
timed like every AXI register path into the core, with no synchronizer. Each
of the 32 FIFO entries looks up its own beam in the mask, and a flop beside
the output register (muted_q) loads the head entry's bit at the same pop as the
data. The gate that clears sat, i and q sits between the output register and
the prec_out_data pins at the east edge, so the read mux keeps its released
logic and no long path is added.

Latency budget
~~~~~~~~~~~~~~

========================================  =======
part                                      cycles
========================================  =======
input register and buffer write           2
alignment and vector read                 3
C and F to ``z_7``                        23
S                                         3
B to ``x_0``                              18
output                                    2
total, vector not waiting                 51
one vector period of waiting              16
recovery discards, after a core reset     5
========================================  =======

The bound is 84 cycles. The input rule of the interface specification lets at
most one vector wait for a lane, so the worst case stays near 67 cycles. In
recovery after a core reset, the discards ahead of the first complete vector
add at most 5 cycles, whatever their number, because each beam drops its
stale symbols in one step. The testbench measures the worst vector.

Clocks, resets and modes
------------------------

=========  ============================================================  =======  ===============
clock      source                                                        period   domain
=========  ============================================================  =======  ===============
core_clk   port                                                          1.0 ns   all but axi_regs
axi_clk    port, divided by two from core_clk outside the block,         2.0 ns   axi_regs
           rising with every other core_clk edge
=========  ============================================================  =======  ===============

axi_clk is a generated clock of core_clk in the constraints. The two clocks
are timed against each other, so there is no asynchronous crossing. axi_clk
must reach its port within 50 ps of the core_clk edge that it follows. The
constraints add that window to the clock uncertainty between the two clocks,
and the axi_clk tree is balanced to the core_clk tree's insertion delay.

A command written over AXI reaches the core as a toggle, which the core
detects by its edge, because an AXI-side pulse lasts two core cycles. While
either domain is in reset, the core's edge detector loads the toggle's present
value, so a reset of one side neither replays nor invents a command.

Resets
~~~~~~

core_rst_n and axi_rst_n are active low and asynchronous at the ports. Each
enters a rst_sync in its own domain that synchronizes both assertion and
release. The synchronizer's third stage drives the port handshake registers,
which go low first. One cycle later the fourth stage resets the logic behind
them synchronously. Every ready and valid output therefore comes from a flop,
every path from a reset to a port is timed, and no handshake completes while
the logic behind the port is in reset. The minimum reset lengths, and what a
reset of one domain does, are in the interface specification.

The rtn_pipe stations have no reset and pass the return-link bus through any
reset of the slice.

Modes
~~~~~

The modes are func and shift. In shift both clock ports run at 10 ns from the
tester, scan_en is 1 and the resets are held inactive. Scan is full: every
flop except the rst_sync stages is a scan flop (SDFHx1, inverting), in 8
chains stitched by placement. Chains 0 to 6 hold core_clk flops and chain 7
the axi_clk flops, so no chain mixes clocks. Synthesis inserts an ICG cell for
every enabled register group, with SE tied to scan_en. Macro clock pins are
not gated: the macros' own enables idle them, and each has a leaf buffer of
the register tree. The rtn stations load every cycle and are not gated.

Clock tree
~~~~~~~~~~

Both clock trees are built by the flow's own script rather than by the stock tree
builder, so that gated and free registers see the same cells. Every register is
three cells under its trunk: a group buffer, a branch buffer or clock gate, and a
leaf buffer. A clock gate takes the place of the branch buffer of its registers,
and the gate of the factor unit, which drives 23 further gates, takes the place
of a group buffer. A trunk of equal depth carries each clock from repeaters at
its pin to the group buffers. All tree cells, gates included, are LVT, so each
level keeps its share of the insertion delay at every corner.

=============  =====================================  ==========================================  =====
level          cell                                   drives                                      cells
=============  =====================================  ==========================================  =====
pin            BUFx16f, two a clock                   one repeater every 75 um to the trunk       4
trunk          BUFx12f, sized BUFx4 to BUFx24         five levels (core_clk), two (axi_clk)       50
group          buffer, or the factor unit's gate      at most 6 branches within 40 um             76
branch         buffer or gate, ICGx2 to ICGx5         at most 6 leaves within 40 um               267
leaf           BUFx8, sized BUFx4 to BUFx24           at most 20 registers within 30 um, one      678
                                                      macro clock pin, or one station row
=============  =====================================  ==========================================  =====

A span is the width plus the height of the box around the loads. A leaf of 20
SDFHx1 clock pins (0.45 fF each) and about 60 um of wire at 0.17 fF/um loads its
buffer with about 19 fF, which a BUFx8 drives with 38 ps of slew at the slow
corner. A gate drives at most six leaf buffers of 0.8 fF within 40 um, about
13 fF. An ICGx1 would give 146 ps of slew at 10 fF, so the gates are resized to
ICGx2 to ICGx5. A gate whose registers spread over more than one branch is
cloned. Each clone shares the gate's ENA and SE nets and sits in the middle of
its own leaves, and the 150 clock gates of the netlist become 218. A macro clock
pin loads about 25 fF, as much as a full leaf, so each of the 34 has a leaf
buffer of its own beside the pin. Any edge longer than 70 um gets repeaters.
Only the axi_clk reset synchronizer, next to its pin and about 115 um from its
trunk, needs one.

After the tree is placed, each cell is sized from the root down, so that the
mean arrival of the sinks under it matches the clock's mean within 3 ps. Only
sizes that keep the slew at the cell's loads and at its driver's loads within
50 ps at the slow corner are used. That is 10 ps under the 60 ps limit at
typical, which leaves room for routing. axi_clk has two trunk levels to the five
of core_clk, so five delay buffers at the top of its trunk bring its mean
insertion to that of core_clk, as its port timing requires.

Each row of a return-link station has a leaf of its own, driven from the
corridor's west edge, and all rows of one station hang on one branch buffer. Any
two flops of a station, and so the two ends of every scan link inside it, share
every cell above their leaf buffers, and the leaves carry the same loads. A
direct QN to SI link then keeps about 20 ps of hold slack at the fast corner
with no delay cell, so the station slots and the two-cycle return link are
unchanged.

The figures below are for the tree after timing repair, with placement
estimates (M5 wires). Routing adds spread. You can compare them with the port
limits of 50 ps for core_clk and 100 ps for axi_clk (5% of the period) and with
the 60 ps slew limit at typical.

======  ===============  ===============  ===============  ===============  ===============  ==========
corner  core_clk mean    core_clk range   port registers,  axi_clk mean     port registers,  worst slew
        insertion (ps)   (ps)             core_clk (ps)    insertion (ps)   axi_clk (ps)     (ps)
======  ===============  ===============  ===============  ===============  ===============  ==========
SS      339              306 to 350       10.4             342              5.5              49.8
TT      253              229 to 261       8.1              255              4.2              42.8
FF      204              185 to 214       9.3              206              4.4              42.1
======  ===============  ===============  ===============  ===============  ===============  ==========

The port register columns give the largest distance of a register on a port
path (814 on core_clk, 357 on axi_clk) from the clock's mean register arrival.
The slew column covers every clock pin, buffers, gates, registers and macros
alike. The worst station scan link has 21.1 ps of hold slack at the fast corner.

Scan enable tree
~~~~~~~~~~~~~~~~

scan_en reaches 6,971 SE pins: every scan flop and every clock gate, clones
included. Placement's repair buffers it only roughly, and the clock tree stage
then moves and clones gates, so that stage removes those buffers once the
gates are placed and builds a tree of its own from the SE pins up.

======  ========================  ============================================  =====
level   cell                      drives                                        cells
======  ========================  ============================================  =====
root    BUFx2 to BUFx24, sized    the groups, from 3 um inside the scan_en pin  1
group   BUFx2 to BUFx24, sized    at most 8 branches within 160 um              6
branch  BUFx2 to BUFx24, sized    at most 8 leaves within 80 um                 42
leaf    BUFx2 to BUFx24, sized    at most 24 SE pins within 40 um, or one       332
                                  station row
======  ========================  ============================================  =====

Edges longer than 70 um get repeaters, 11 in all. Each of the 47 station rows
has a leaf of its own at the corridor's west edge, like the clock tree's, since
the corridor is blocked on M3 outside the rows and an SE net can reach a
station flop only along its row. Any other driver whose loads centre in the
corridor sits at its nearer edge. Each buffer is sized from the root down to
the smallest that gives at most 120 ps of slew at its loads at the slow corner
on placement estimates, well under the 320 ps limit, since routed SE wires run
long across the stream-buffer and bank regions. scan_en is held by case
analysis in both modes, so the tree is timed only for slew. On the routed
wires of release 1.0.1 the worst SE pin sees 132.9 ps at the slow corner, at
a station flop.

Floorplan
---------

The outline is a 3:2 rectangle at 46% utilization, counted as standard cells
plus macros over the core area of the first placed synthesis. It is fixed at
RTL freeze and never grows. Macro area is 5,524 um2.

The frozen netlist has 6,432 um2 of standard cells, so the core needs
(6,432 + 5,524) / 0.46 = 25,990 um2. At 3:2 that is a core of 131.76 um
(488 rows of 0.27 um) by 197.694 um, 26,048 um2, or 45.9%. A margin of 2.16 um,
a multiple of both the row height and the 0.048 um M4 track pitch, puts the
core edges on the rows and the tracks, so the die is 202.014 x 136.080 um
(27,490 um2).

.. code-block:: text

        north: clocks, resets | rtn_in window | chan_in_* | s_axi_*
  +-------------------+--------+---------------------------------------------+
  | SB col W | SB col |  rtn   | ingest RAM pair  | fact_engine              |
  | (MY)     | E (R0) |corridor|  chan_ingest     | axi_regs                 |
  |   crossbar and    | stn 1  +------+------+------+------+------+-----------+
  |   buffer control  |        | MAC0 | C1 A | MAC1 | C2 A | MAC2 | LF A | LB A |
  > sym_in            | stn 2  |      | C1 B |      | C2 B |      | LF B | LB B > prec_out
  +-------------------+--------+---------------------------------------------+
        south: scan_* | rtn_out window

- West, about 50 um: the 8 stream buffers in two columns of four, pin edges
  facing a shared logic channel (west column MY, east column R0). The west
  column splits into two pairs so that the sym_in pins enter at mid-height.
- Corridor, about 35 um wide near x = 55 to 90 um: the rtn bus on M5 and M7.
  Pins alternate between the two layers, a pair every 0.192 um on the M5 and
  M7 tracks, so that 320 pins fit a window of 30.6 um. Station 1 sits near
  three quarters of the height and station 2 near one quarter, each placed
  in bit order. The north and south windows span the same x range in the
  same bit order. Other cells stay out, and east-west nets cross on M4 and M6.
- East south, about 80 um tall: four bank columns, set A over set B, R0, pins
  facing west to the MAC that reads them, in pipeline order from west to east.
- East north: the ingest pair, mirrored about a shared channel under the
  chan_in pins, then the factorization engine, whose write bus runs along the
  bank columns, and axi_regs under the s_axi pins east of chan_in.

Every fakeram input pin needs about 50 ps of hold, so about five hold buffers
of room are kept at each macro's pin edge. Macros sit on the manufacturing
grid, flush with the core edge where they touch it.

Power grid
----------

The grid carries 164.2 mW from bumps above the block, which is 234.6 mA on
each rail at 0.7 V. The 18 macros draw 202.7 mA of it at their full-load
estimates (4 mW for each 256x64, 3 mW for each 128x64 and 2 mW for each
64x64, on top of their Liberty power), and the cells draw 31.9 mA. The limit
is a static drop of 3% (21 mV) on each rail. The macro figures are estimates,
since the macros carry no power data, and the drop scales with them.

Bump sites
~~~~~~~~~~

The bumps are 16 um pads on a 40 um lattice for each rail, with VSS offset by
20 um from VDD in both directions. In die coordinates, VDD pads are centred at
x = 27.16 + 40i um and y = 20 + 40j um, and VSS pads at x = 7.16 + 40i um and
y = 40j um. The pads of the bottom VSS row and the top VDD row overhang the die
edge and are fed where they cover a strap. A VSS column at x = 207.16 um
would lie beyond the core and is not fed. The static analysis feeds each pad
on the M9 straps under it, at one point for every 2 um of strap (500 points on
VDD and 513 on VSS). The pad itself and its V9 cuts are not modelled.

Layers
~~~~~~

M1 and M2 carry the rails, and M5 to M7 tie them to the M8 sheet. M8 carries
almost all of the lateral current. M9 carries almost none, because the bumps
feed it directly above the M8 sheet, so it only covers the pads and forms the
block's supply pins. Signals route on M2 to M7 only.

=====  =======================================  ===========  =========================
layer  straps                                   pitch        role
=====  =======================================  ===========  =========================
M1/M2  0.018 um rails on every row edge         0.54 um      cell rails
M5     0.12 um                                  5.4 um       rails to M6
M6     0.288 um                                 10.8 um      M5 to M7
M7     0.288 um                                 10.8 um      M6 to M8
M8     2.0 um, 1.0 um apart                     6.0 um       lateral sheet
M9     four 2.0 um straps, 4.2 um apart,        40 um        bump feed and block pins
       under each pad column
=====  =======================================  ===========  =========================

Each macro and its 0.54 um halo get a denser grid of their own, which
replaces the core straps of the same layers above the macro.

=====  ===========  ===========  =======================================
layer  straps       pitch        role
=====  ===========  ===========  =======================================
M5     0.12 um      1.08 um      two V4 cuts on every crossing with an M4 pin
M6     0.288 um     5.4 um       M5 to M7
M7     0.544 um     2.7 um       M6 straight up to the M8 sheet
=====  ===========  ===========  =======================================

The pitch is given for each rail, with VDD and VSS straps alternating. M8 is
at the widest strap that the technology allows (2.0 um) and at the spacing for
wide metal (1.0 um). The DRC deck limits M9 to 2.0 um as well, so a pad is
covered by four straps rather than one wide one. Note that pdngen drops a
strap whose gap to another strap of the same net is no wider than the strap,
which sets the 4.2 um step under a pad. The V6 cuts are placed on a 0.078 um
pitch and the V8 cuts on a 0.114 um pitch, in the core and the macro grids,
because the default via arrays break the V6 and V8 spacing rules.

Drop budget
~~~~~~~~~~~

The budget follows the current from a pad to the worst load of each rail. The
sheet resistances are the sign-off values: 0.401 ohm/sq on M7 to M9,
0.38 on M6, 0.463 on M5 and 0.487 on M4, with 11.8 ohm for each V4 and V5
cut, 8.2 for V6 and V7, and 6.3 for V8.

================================  =======  =======  =======
segment                           budget   VDD      VSS
================================  =======  =======  =======
bump site into the M8 sheet       1 mV     0.4 mV   0.3 mV
M9 and M8 mesh                    10 mV    6.3 mV   8.9 mV
M7 to M5 straps                   3 mV     1.7 mV   1.7 mV
macro M4 pins and V4 cuts         3 mV     2.2 mV   1.0 mV
total at the worst macro          17 mV    10.6 mV  11.9 mV
cell rails                        6 mV     5.8 mV   4.9 mV
================================  =======  =======  =======

The measured values are taken at the worst macro of each rail
(u_sbuf.g_beam[0] on VDD and u_bank.g_bank[7] on VSS), from the mean drop of
the nodes of each layer over the macro. The first row is the largest drop of
the M8 sheet under any pad, and the mesh row is the rest of the drop down to
the M8 sheet over the macro. The rail value is the drop from the nearest
M5 strap to the worst cell (a BUFx8 clock buffer at (53.24, 102.33) on VDD and
a stacked pair of BUFx12f macro clock buffers at (189.00, 67.50) on VSS).

**Bump site into the M8 sheet.** A pad covers four M9 straps, and each
crossing with an M8 strap of its rail below carries a V8 array of over 300
cuts. A pad feeds about 12 mA, so this segment stays well under 1 mV.

**M9 and M8 mesh.** The block edges lie outside the pad columns, and the M8
sheet must carry the edge macros' current out to them. The bank pair east of
the last VSS column draws 24.3 mA (28.7 mA with its cells), centred 20.5 um
beyond the pad's edge. M8 gives each rail 2.0 um in every 6.0 um, that is
22.4 um of strap over the pair's 67.2 um height, so the path is
0.401 x 20.5 / 22.4 = 0.37 ohm. The banks give 8.9 mV across it and the cells
about 0.8 mV more, hence 10 mV. The four stream buffers west of the first VDD
column draw 42.9 mA, 12.8 um beyond the pad's edge, two for each 56 um of
height. That path is 0.401 x 12.8 / 18.7 = 0.27 ohm for 21.5 mA, or 5.9 mV.

**M7 to M5 straps.** A 128x64 bank draws 12.2 mA. Its current crosses from
the macro M5 straps to the macro M6 straps through 42 crossings of two V5 cuts
each, which is 11.8 / 84 = 0.14 ohm and 1.7 mV. The V6 and V7 arrays above
hold 500 and 2,700 cuts for each macro, and the M6 and M7 runs are under
1.4 um and 3 um long, so they add little. Budget 3 mV.

**Macro M4 pins and V4 cuts.** The analysis injects a macro's current at the
middle of each of its M4 pins, from where it runs along the 0.096 um pin
(5.1 ohm/um) to the nearest macro M5 strap, at most 0.54 um away, and down two
V4 cuts. A 64x64 regfile has 19 VDD pins and 252 V4 cuts for 10.7 mA
(0.5 mV in the cuts), so the pins themselves take the rest. Budget 3 mV.

**Cell rails.** M1 and M2 in parallel give 28 ohm/um. Where a row ends at a
macro halo or at the corridor, a rail is fed from one side only. A pair of
BUFx12f clock buffers (52 uA) 3.5 um out on such a rail gives 5 mV. Budget
6 mV. A cell also sits below the mesh and the cell straps, so the cell path
adds up to 20 mV at most, inside the limit.

Measured drop
~~~~~~~~~~~~~

The first figures come from sign-off's ir check on the routed database of
the second sign-off run with only this grid built again on it. The release
columns are the routed designs of the release runs, release 1.0 (commit
77379e2) at 162.0 mW and release 1.0.1 (commit d51a5f4) at 162.3 mW.

=====  ======================  ======================  ======================  ======================
rail   previous grid           this grid, second       release 1.0             release 1.0.1
                               run's routing
=====  ======================  ======================  ======================  ======================
VDD    7.63% (53.4 mV) at      1.51% (10.6 mV) at      1.51% (10.6 mV) at      1.51% (10.6 mV) at
       u_sbuf.g_beam[3]        u_sbuf.g_beam[0]        u_sbuf.g_beam[0]        u_sbuf.g_beam[0]
VSS    7.31% (51.2 mV) at      1.69% (11.9 mV) at      1.87% (13.1 mV) at a    1.70% (11.9 mV) at the
       u_bank.g_bank[7]        u_bank.g_bank[7]        macro clock buffer at   same macro clock
                                                       (190.0, 67.5)           buffer
=====  ======================  ======================  ======================  ======================

The load behind these figures is the power check's total on the sustained
workload at TT. Of release 1.0.1's 162.3 mW, 141.9 mW is macro power. The
check's instance table gives 93.9 mW of it from the macros' Liberty views,
which carry internal power and leakage (5.5 mW for each fakeregfile and
2.8 mW for each fakeram at the workload's activity), and the check adds the
full-load estimates of 4, 3 and 2 mW a macro, 48 mW in all, on top. Each
macro's power is thus counted from both sources, which makes the drop
pessimistic, and every figure here is an estimate.

On the previous grid the M8 sheet alone took 35 mV on VDD and 44 mV on VSS
at those macros, since its 1.6 um straps were 40 um apart. The straps from M8
down to a stream buffer's M5, with one M7 strap over the macro, added 15 mV.
Feeding the old straps at the new density of points changed the drop by less
than 0.05%. In the release layout the worst VSS point is a macro clock buffer
at the end of a row beside the east banks, fed from one side, which is the
cell-rail segment of the budget.

Signal tracks
~~~~~~~~~~~~~

The grid takes the following share of the signal tracks on M5 to M7, counted
as the sum over all tracks of the fraction of their length that a supply wire,
widened by the 72 nm wide-metal spacing and half a track, covers. The
return-link corridor is x = 55 to 90 um over the full core height. The grid
takes under 2% of the tracks on M2 to M4, as before.

=====  ======================  =================  ======================  ===============
layer  corridor, previous      corridor, now      elsewhere, previous     elsewhere, now
=====  ======================  =================  ======================  ===============
M5     67 of 729 (9.2%)        67 (9.2%)          405 of 3,390 (11.9%)    556 (16.4%)
M6     332 of 2,059 (16.1%)    172 (8.3%)         328 of 2,059 (15.9%)    171 (8.3%)
M7     76 of 547 (13.9%)       50 (9.2%)          336 of 2,542 (13.2%)    466 (18.3%)
=====  ======================  =================  ======================  ===============

The corridor has no macro and draws only 3.5 mA, so it gets the light core
straps. M6 and M7 give back half and a third of their tracks there, which
leaves more room for the 640 return-link bits on M5 and M7. M5 keeps its
5.4 um pitch, because the station rows and the cells at the corridor's edges
need it. At 10.8 um, a clock buffer at the corridor's east edge dropped
21.4 mV. Outside the corridor the added M5 and M7 metal lies over the macros
only, where M1 to M4 are blocked anyway and M7 carries 1.7% of the routing
demand. M6 remains the only layer on which signals can cross a macro column,
so the macro grid keeps M6 at the previous 5.4 um pitch.

Global routing of the last run's clock-tree database, with only the grid
replaced, ended without overflow as before, after four extra iterations
against five. The router saw 2% fewer resources on M5 and M7 and 7% more on
M6.

Bump feed points
~~~~~~~~~~~~~~~~

The feed points in the sign-off configuration follow the M9 straps. The
floorplan stage writes them again from its database with scripts/bumps.tcl,
which reads the pad lattice from the flow settings and stops if a pad whose
centre lies in the core covers no M9 strap of its rail.

Spare cells
-----------

Spare cells let a later change be made in metal only. They are added to the
placed design in islands, after placement's tie and design repair, since the
tie repair would otherwise give every tied pin a tie cell of its own. The RTL
does not change, and equivalence with the synthesized netlist still holds.

Each island holds 20 cells, in RVT so that their leakage stays small:

==============================  =====  ====================================
cell                            count  inputs tied
==============================  =====  ====================================
NAND2x1, NOR2x1, INVx1          2 each NOR2 high, the others low
AO21x1, AOI21x1, AO22x1,        1 each low
AOI22x1, XOR2x1, BUFx2
OA21x2, OAI21x1, OA22x2,        1 each high
OAI22x1
SDFHx1 scan flop                2      D low
TIELOx1, TIEHIx1                1 each
==============================  =====  ====================================

The budget is 1.5% of the placed cells. Placement leaves 60,207 cells, so
the budget is about 900 cells, or 45 islands of 20. The standard-cell rows
outside the corridor cover 14,846 um2, which gives each island about 330 um2,
a square of 18.2 um. A grid of 19 um over the core, counting every square that
rows cover at least half of outside the corridor, gives 45 islands, each at
the centre of the free sites in its square. One more island sits beside
axi_regs' read data register and one beside out_merge, where register and
output changes land. The read data island has four more scan flops, on
axi_clk, because read data bits 18, 19, 21 and 23 to 31 have no flop and
bits 20, 22, 28 and 30 share bit 17's, so each later read data bit costs an
axi_clk flop. That makes 47 islands and 944 cells, 1.57% of the placed cells
and 118.6 um2 of cell area.

No island lies in the corridor or within 2 um of it, nor in a macro's halo.
Each spare cell keeps one free site on each side, for pin access in a later
route. The gates, tie cells and tie nets are dont_touch, so that no repair
sizes, buffers or removes them, and their outputs stay open. A spare flop
takes its clock from the ungated root net of core_clk (axi_clk beside the
read data register) before the clock tree is built, so the tree puts it on
the nearest leaf, and its scan enable from the scan enable tree. It joins the
scan chain of its clock after the nearest flop that is not a return-link
station. Each chain takes at most its share of the spare flops, so the core_clk
chains keep their spread of 20 flops (919 to 939 flops after, 905 to 925
before), and the axi_clk chain grows from 357 to 361 flops.
flow/spares.tcl writes the islands to reports/spare_cells.txt and the chains
to spare_chains.txt.

Flow
----

The flow runs from RTL to GDS in Yosys and OpenROAD scripts under flow/, one
script a stage. Each stage reads the previous stage's database from
build/flow/lanes1 and writes its own, and make runs a stage again when the
content of its inputs changes.

==========  ==========================  ===================================================
stage       scripts                     result
==========  ==========================  ===================================================
synth       synth.tcl                   prec_slice.v, mapped at SS, clock gates on scan_en
floorplan   floorplan.tcl, pdn.tcl      2_floorplan.odb: outline, macros, pins, stations,
                                        power grid
scan        scan.tcl                    3_scan.odb: scan flops in place of plain flops
place       place.tcl, stitch.tcl       4_place.odb: placed, chains stitched, repaired
spares      spares.tcl                  4_spare.odb: spare cell islands, spare flops on
                                        the chains
cts         cts.tcl, scan_enable.tcl    5_1_cts.odb: both clock trees, scan enable tree
cts_repair  cts_repair.tcl,             5_cts.odb: setup and hold repair in func, then
            cts_hold_shift.tcl          hold repair in shift
groute      groute.tcl                  5_groute.odb: global route, repaired twice
droute      droute.tcl                  6_final.odb: detailed route
eco         eco.tcl                     7_1_eco.odb (func pass), 7_eco.odb (shift pass)
gds         gds.py                      7_eco.gds
==========  ==========================  ===================================================

The ECO stage works on the extracted routed wires. Its func pass repairs slew,
capacitance, setup and hold, and its shift pass puts a delay cell at each
endpoint that misses hold, so that no shared input is slowed where only the
functional constraints can see it. Each pass routes only the nets of new or
changed cells. Each pass fails when a setup, hold, slew or capacitance
violation is left in its mode, and names every one. The shift pass ends the
stage, so it judges the functional constraints as well.

ECO flow
~~~~~~~~

Release 1.1 is release 1.0.1's routed database with the beam mute added by a
functional ECO. The frozen RTL, model and testbench stay as released, and
make still builds and signs off prec_slice from them. eco/beam_mute.patch is
applied to a copy under build/mute/src, which the same synthesis script maps
into build/mute/flow/lanes1.

==========  ==========================  ===================================================
stage       scripts                     result
==========  ==========================  ===================================================
mute-synth  synth.tcl                   prec_slice.v of the patched copy
mute-patch  eco_patch.py                eco_edits.tcl: cells and connections to add
mute-eco    eco_mute.tcl                8_1_mute.odb: patch placed and repaired
            eco_mute_route.tcl          8_mute.odb: routed, filled and judged
mute-gds    gds.py                      8_mute.gds
==========  ==========================  ===================================================

eco_patch.py matches the registers of the two netlists by name, and by next
state where synthesis named them differently. It evaluates every net of the
old netlist, the new one and the layout on 24,576 patterns, with the
registers, ports and macro pins as inputs, and takes an endpoint whose value
differs as changed. 16,384 patterns are even, 4,096 are mostly ones and 4,096
mostly zeros (each input one with probability 15/16 or 1/16), so that a wide
counter reaches its full and empty values. It copies each changed cone from the new netlist down to
nets whose value the layout already carries, or carries inverted, so that the
patch reuses the released logic wherever it can.

eco_mute.tcl adds the patch, removes the gates that nothing reads any more,
and places each new cell at the mean of its nets, each net taken at the
centre of its other cells. Twenty passes over the new cells let a chain of
new gates settle between the start cells at its ends. Every start cell is
locked while the new cells are legalized with two sites of space on each side.
New registers become scan flops on the clock and scan enable leaves of their
nearest unchanged register, and join the scan chain after it. Repair may
change only new cells and nets, and a start cell that it resizes gets its own
master back. Func hold is repaired with 25 ps more uncertainty from core_clk
to axi_clk than the SDC gives, because the placement estimate reads those
paths about 20 ps better than the routed tree does. Every start net whose
wires on M2 (or vias to it) cross a new cell is routed again with the touched
nets, clock nets excepted, since the incremental router keeps the wires of
nets that it is not given and cannot clear a short against them. When a start
pin loses its access point the route script unroutes that net and runs the
router again. After routing, the gates on func setup paths within 10 ps of
their limit move to SLVT in place, which leaves the wires as they are. The
script fails on any DRC marker and on any setup, hold, slew or capacitance
violation in either mode, judged one mode and corner at a time.

Metal-only ECO
~~~~~~~~~~~~~~

Level prec_slice_satseen is prec_slice_mute's routed database with STATUS[16]
SAT_SEEN and CONFIG[19:16] METAL_REV made on spare cells, with wires changed
only. eco/beam_mute.patch and then eco/sat_seen.patch are applied to a copy
under build/satseen/src, which the same synthesis script maps.

=============  ==========================  ===================================================
stage          scripts                     result
=============  ==========================  ===================================================
satseen-synth  synth.tcl                   prec_slice.v of the patched copy
satseen-patch  eco_patch.py,               eco_edits.tcl: the cell-level patch, then
               eco_spares.py               spare_edits.tcl: the patch on spare cell types
satseen-eco    eco_satseen.tcl             9_1_satseen.odb: spares connected, touched nets
                                           unrouted
               eco_satseen_route.tcl       9_satseen.odb: routed and judged
satseen-gds    gds.py                      9_satseen.gds
=============  ==========================  ===================================================

eco_patch.py compares the copy with the beam mute's synthesis and layout as
for the first ECO. A register whose name differs only in Yosys's type suffix
(s_axi_rdata[16] loses its synchronous clear) is matched by name, so that it
keeps its flop and only its D input is rewired. eco_spares.py writes the
copied gates as one module and maps it with Yosys and ABC onto the spare
types only, at the slow corner. A new register must be a plain flop on an
ungated clock, since the spare flops hang on ungated leaves.

eco_satseen.tcl takes, for each register, the free spare flop of its clock
nearest to the patch, and for each gate the free spare of its type nearest
to the cells it connects to. A spare is free while its output is open (a
spare flop while its D is on its island's tie net). It moves the pins from
the tie nets to the patch's nets, clears and sets again the dont_touch of the
spares and tie nets around each move, and unroutes the touched nets inside
one incremental global route. It fails if any cell was added, removed, moved
or resized. The route script routes only those nets, with every other wire
and the fill in place, and fails on any DRC marker and on any setup, hold,
slew or capacitance violation in either mode. Holding the other wires as
special nets and splicing the result back was tried and was eight times
quicker, but the router missed M3 corner spacing against the held wires
(runs/eco_satseen.rst), so the plain incremental route is used.

Repeatable build
~~~~~~~~~~~~~~~~

Two builds of one commit give the same bytes in every stage result and view,
so the committed views can be compared with a fresh build. Three things make
that hold.

Synthesis leaves internal buses whole. Written out after every pass, two
syntheses were equal up to abc and differed from splitnets on: the same gates,
with nets named differently, which was enough to change placement. splitnets
creates the single-bit wires in the order of the old wires' memory addresses,
and that order moved with the length of the build folder's path and with the
parser's threads. Without splitnets, five syntheses from folders with paths of
different lengths, with one parser thread and with four, gave the same
netlist.

Every OpenROAD stage runs at a thread count that its script fixes: four, and
eight for detailed routing in the route and ECO stages. make's THREADS sets
only the sign-off run's jobs. The checks of repeatability were made at these
counts.

The GDS is written without library and cell dates, and the hand-off SPEF
with an empty date. ``make stage-hashes`` prints the hash of each stage's
result and of each view, which is how two builds are compared.

Model accuracy
--------------

The fixed-point output is compared with a double-precision solution of the
same equation for the same quantized channels, on 2,000 random channels of 16
vectors each (diagonal magnitude 0.5 to 1.0, neighbours up to 0.4 times the
diagonal, QPSK and 16APSK symbols from a quarter of full scale to full
scale). Rounding an exact result to the output LSB alone gives 0.289 LSB RMS,
and no output saturated in this run.

=======  ===============  ===============  ===============================
alpha    RMS error (LSB)  max error (LSB)  outputs off by more than 1 LSB
=======  ===============  ===============  ===============================
2**-8    0.334            2.243            0.303 %
2**-4    0.321            1.693            0.062 %
=======  ===============  ===============  ===============================

.. code-block:: text

   python3 model/accuracy.py --channels 2000 --vectors 16 --seed 1
