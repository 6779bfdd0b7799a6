BEAM_MUTE interface
===================

The first ECO adds this register to prec_slice from release 1.1. The
interface specification carries it (section Beam mute). This note keeps the
register's definition with the patch, and its last section says how the patch
implements it.

Register
--------

========  ===========  =====  ===========  ==============================================
address   name         type   reset        fields
========  ===========  =====  ===========  ==============================================
0x038     BEAM_MUTE    RW     0x00000000   [7:0] MUTE, bit b mutes beam b; [31:8] read 0
========  ===========  =====  ===========  ==============================================

Bits [7:0] are written when WSTRB[0] is set; the other bytes are ignored and
read as 0. A write to 0x038 answers OKAY. 0x03C remains unmapped (SLVERR, reads
0). As for every AXI register, axi_rst_n restores 0 and core_rst_n leaves the
register unchanged. A read accepted at the same edge as a write returns the
value before the write (the general rule of the register map).

Effect on the output
--------------------

While bit b of the mask in effect is 1, every output of beam b leaves with
i = 0, q = 0 and sat = 0. valid, beam, sof and eof, the order of outputs, the
rate and the latency are unchanged. SAT_COUNT counts only outputs that are
transferred with sat set, so a muted output is not counted.

Switch-over
-----------

Let A be the core_clk edge that accepts a BEAM_MUTE write (the edge where
AWVALID, WVALID and AWREADY are high; it is always an edge where axi_clk
rises). The new mask applies to every output that enters the output register
at core_clk edge A + 2 or later, and every output that entered before A + 2
leaves with the old mask.

An output enters the output register at the edge after which it is first
presented on prec_out_data with prec_out_valid high: with prec_out_ready high
that is exactly one edge before the edge that transfers it. So, with
prec_out_ready high, every output transferred at edge A + 3 or later follows
the new value and every output transferred before A + 3 the old one.

Under back-pressure an output that is already waiting in the output register
keeps the data and sat bit that it entered with, because data is held while
valid is high and ready is low. It leaves with the old mask even if it is
transferred after A + 3.

Each write takes effect at its own A + 2, also when writes follow each other
at the minimum spacing of the AXI slave (one accepted write every 3 axi_clk
cycles, 6 core_clk edges).

An AXI reset clears the register at axi_clk edge E5, where E1 is the first
axi_clk edge at which the synchronizer captures axi_rst_n low (prec_slice
interface specification, Resets). That is core_clk edge E1 + 8, so the
cleared mask applies to outputs that enter the output register at E1 + 10 or
later, like a write. A write accepted at E1 to E4 still reaches the register
and acts on the outputs only up to E1 + 9 (doc/interface.rst, Beam mute).

Implementation
--------------

- axi_regs: index 0x00E (byte address 0x038). mute_q[7:0] on axi_clk, reset
  by axi_rst (the synchronized AXI reset, like alpha_q), written when the write
  is accepted, the index hits 0x00E and w_strb_q[0] is set. The write decode
  wr_known must include 0x00E. The read case returns {24'd0, mute_q}. New
  output port beam_mute[7:0].
- prec_slice: connect u_regs.beam_mute to u_out.
- out_merge: new input beam_mute[7:0]. A core_clk register mute_core_q[7:0]
  loads beam_mute on every core_clk edge (no reset: it follows the AXI register
  one edge later; it is a single-cycle path timed like every other AXI register
  path into the core, with no synchronizer, multicycle path or phase enable).
  Each FIFO entry n has its own lookup entry_muted[n] = mute_core_q[mem[n][32:30]],
  and the output register gains one flop, muted_q, loaded at pop with
  entry_muted[rd_ptr] beside the data. The data register (data_q) loads the
  entry unchanged, and prec_out_data is data_q with sat, i and q cleared while
  muted_q is set. The pop enable and the valid logic are not changed.
- Why after the register: the first ECO run put the zeroing on the data side
  of the output register, after the FIFO read. The lookup of the beam field then
  sat in series with the read mux, and the routed ECO missed setup on every
  zeroed bit of prec_out_data (worst -89.5 ps at SS). With the lookup done per
  entry and the gate placed after the register, the register's data input keeps
  the released logic, and the gate uses part of the output port's budget, which
  had at least 141 ps of setup slack in the release's hand-off timing.
- Timeline: write accepted at A; mute_q new after A; mute_core_q new after
  A + 1; an output loaded at A + 2 or later is masked with the new value.
