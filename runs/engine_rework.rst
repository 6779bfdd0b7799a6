Factorization engine: size and the divider step
===============================================

The first engine held each record in flops and computed every Gram term up
front on a pipelined complex multiplier. Synthesized alone against the ASAP7
SS Liberty and timed after ``repair_design`` at 1000 ps, ideal clock:

==========================  =========  ======  ============  =========================================
engine                      cells      flops   WNS (ps)      worst path
==========================  =========  ======  ============  =========================================
first, default adders       about 34k  3,990   -504          ripple carry in the finish-stage subtract
first, prefix adders        about 34k  3,990   -358          divider step, divisor_q to remain_q
sequential (area mapping)   7,040      823     +184          fin_shift through the rounding shifter
sequential (delay mapping)  8,584      823     +314          same
==========================  =========  ======  ============  =========================================

The engine runs once a frame, so a third of the block's cells for it was out
of proportion, and its divider step did not fit a cycle. The engine was
rebuilt around one pipelined 32 x 17 real multiply-accumulate with its
carry-save tree registered before the accumulator add, a prefix adder, a
two-stage rounding shifter and a one-bit-a-cycle divider with separate
normalize and leading-zero cycles. Channel words are read again from the
ingest buffer when a step needs them. The record budget in the plan moved
from 400 to 600 cycles; the rebuilt engine takes 327.

Both versions matched the reference model bit for bit on every bank word. The
rebuilt engine's unit runs add directed pivots at and near the floor
(4094 to 8192); moving the floor to 8192 or 2048, or counting 4096 as clamped,
fails them. These unit runs are not part of the repository; the top-level
bench covers the engine through its ``sets``, ``sat`` and ``cross`` runs.

Not checked: placement of the engine alone. Its timing in the placed block is
in the placement record.
