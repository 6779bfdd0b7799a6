SAT_SEEN and METAL_REV
======================

The second change after layout freeze adds a sticky saturation flag to STATUS
and a revision field to CONFIG. It makes the level prec_slice_satseen on top
of the beam mute, and it is built on spare cells with metal changes only. The
interface specification carries both fields (sections AXI4-Lite registers and
Saturation flag). This note keeps their definition with the patch, and its
last section says how the patch implements them.

Fields
------

==========  =============  ==================================  ==========================  ==========================
field       bits           value                               cleared by                  left unchanged by
==========  =============  ==================================  ==========================  ==========================
SAT_SEEN    STATUS[16]     1 once SAT_COUNT has counted an     core_rst_n, CLEAR_COUNTERS  axi_rst_n, writes to
                           output since the last clear or                                  STATUS
                           core reset
METAL_REV   CONFIG[19:16]  1 on prec_slice_satseen, 0 on       constant                    writes to CONFIG
                           prec_slice and prec_slice_mute
==========  =============  ==================================  ==========================  ==========================

CONFIG reads 0x00010800 | LANES on this level. STATUS bits [31:17] read 0.
SAT_SEEN is set by exactly the outputs that SAT_COUNT counts, which are those
transferred with sat set after the beam mute, so a muted output does not set
it. From the first core reset on, SAT_SEEN is 1 exactly while SAT_COUNT is
not 0.

Edges
-----

Edges are core_clk edges. T is the edge that transfers a saturated output, A
the edge that accepts a CLEAR_COUNTERS write (always an axi_clk edge), and E1
the first edge at which the synchronizer captures core_rst_n low (prec_slice
interface specification, Resets).

======================================================  ==========
event                                                   edge
======================================================  ==========
sat event register loads                                T
SAT_COUNT counts, SAT_SEEN sets                         T + 1
clear register loads 1                                  A + 1
SAT_COUNT and SAT_SEEN clear                            A + 2
prec_out_valid falls after core_rst_n falls             E4
SAT_COUNT and SAT_SEEN clear on a core reset            E5
======================================================  ==========

An output transferred at A + 1 meets the clear at A + 2 and is lost from both
fields, and one transferred at A + 2 counts and sets the flag at A + 3. A read
returns the value held before its accept edge, so a STATUS read accepted at
T + 1 still shows 0 for the first saturated output. Likewise, the output
transferred at E4 is in neither field.

Implementation
--------------

- status_cnt: new parameter SEEN_EVENT and output seen. The core_clk flop
  seen_q loads (seen_q | event_q[SEEN_EVENT]) & ~(rst | clear_q) at every
  edge. It has no reset branch, no enable and no clock gate, so a spare scan
  flop on an ungated core_clk leaf can implement it.
- axi_regs: status_cnt gets SEEN_EVENT = 7, the sat event that SAT_COUNT
  counts, and seen drives STATUS[16] through the existing read data register.
  CONFIG_VALUE gains METAL_REV = 1 in bits [19:16].
- Reference model: Slice keeps sat_seen, sets it with SAT_COUNT, clears it in
  reset and clear_counters, and keeps it in reset_axi. status returns it in
  bit 16, and config_word gives CONFIG with METAL_REV. The self-test checks
  each of these.
- Why from the event register: the flag then changes at the edges where
  SAT_COUNT changes, an event that meets the clear is lost from both, and no
  load is added to the prec_out_ready cone, which holds the worst setup path.
  A flag set from out_merge's transfer would set one edge early.
- Why on core_clk: the set event lasts one core cycle, so a flop on axi_clk
  would miss every saturated output transferred at an edge where axi_clk does
  not rise.
- Why not reset by axi_rst_n: SAT_SEEN belongs with the counters, which only
  core_rst_n and CLEAR_COUNTERS clear. clear_q is held low while the AXI side
  is in reset, so a CLEAR_COUNTERS write lost to an AXI reset clears neither.
- Size: against the beam mute's synthesis, the patch of the synthesized copy
  adds one register (u_regs.sat_seen) and copies three gates (AOI21 for the
  flag's next state, AO221 and INV for read data bit 16), which map onto four
  spare gates.

Bench checks
------------

The bench of prec_slice_satseen is the beam mute's bench with the testbench
hunks of this patch. The level's design file builds it with the define
TB_METAL_REV=1. Without the define the same sources expect METAL_REV = 0 and
STATUS[16] = 0, as on the earlier levels, and all twelve runs pass on the
beam mute's RTL.

The bench keeps its own SAT_COUNT and SAT_SEEN for each core_clk edge, from
the outputs that it sees transferred at the port, by the edges in the table
above. The transfer at E4 is therefore in neither field, and nothing is
expected before the first core reset. The bench's model of the other
counters clears at A + 2 as well.

=====================  ==========================================================
check                  expected
=====================  ==========================================================
each STATUS read       bits [31:17] 0, bit 16 equal to the bench's SAT_SEEN at
                       the edge before the read is taken
each SAT_COUNT read    the bench's SAT_COUNT at the edge before the read is taken
each CONFIG read       bits [31:4] 0x0001080, that is METAL_REV 1 and 8 beams
check_counters         a STATUS read after SAT_COUNT, with bit 16 set while
                       SAT_COUNT is not 0
check_status           bit 16 from the bench's SAT_SEEN, bits [31:17] 0
test=axi               CONFIG 0x00010801 with one lane, before and after a write
                       of 0x000F0000, which answers OKAY
=====================  ==========================================================

The cases of the review are in test=satseen, which runs after test=sat in the
run ``+test=sat,satseen +seed=8``, so the level keeps its twelve runs. The
test loads a channel with a diagonal of 1/16, through which a full-scale
symbol saturates its own beam only. It holds prec_out_ready low until a
saturated output waits in the output register, and then raises it for one
chosen edge. R is the edge that takes a read.

=============  ==============================================  ==========================================
case           stimulus                                        expected
=============  ==============================================  ==========================================
setting edge   output at T, STATUS or SAT_COUNT read at        0 at T + 1, 1 at T + 2 (T an axi_clk
               T + 1, T + 2 or T + 3                           edge) and at T + 3
clear edge     output at each of A - 1 to A + 4, with          SAT_COUNT 0 and STATUS[16] 0 up to A + 1,
               SAT_SEEN 0 and 1 before the write               1 and 1 from A + 2
no clear       0x00010000 and 0 to STATUS, CMD 1 with WSTRB    OKAY, both fields kept
               0xE, CMD 0xFFFFFFFE
muted beam     saturated output of muted beam 5, then of       0 and 0 with sat clear at the port, then
               beam 2                                          1 and 1
mute switch    saturated output waits across a mute, then a    leaves with sat 1 and counts, then
               muted one across an unmute                      leaves with sat 0 and does not
AXI reset      STATUS read offered while axi_rst_n is low      taken at XR6, STATUS[16] 1, SAT_COUNT kept
AXI traffic    all beams muted, CLEAR_COUNTERS taken at X4     the clear is lost, SAT_COUNT grows by the
                                                               saturated outputs after the reset
core reset     SAT_COUNT 1, one read at E2 to E8, with E1 at   values before the reset up to E5, 0 from
               an axi_clk edge or between two                  E6, STATUS 0x00008000 and SAT_COUNT 0 in
                                                               the first read from R5
core burst     saturated output on each edge, SAT_COUNT read   outputs at E1 to E4 and none from E5, the
               at E5                                           count of the outputs up to E3
=============  ==============================================  ==========================================

Each case prints a line, for example::

    satseen: SAT_SEEN 1 before, output at A + 1: SAT_COUNT 00000000, STATUS[16] 0

and each run prints the number of reads that the model checked before its
verdict::

    SAT_SEEN: 71 STATUS reads checked, 33 of them expecting bit 16 set, 70 SAT_COUNT reads checked

Each of these checks was seen to fail on a faulty copy of the patched RTL, and
all twelve runs pass on the patch. The bench built with TB_METAL_REV=1 also
fails on the beam mute's RTL, in the CONFIG reads, check_status and
check_counters.

=========================================  ======================================================
faulty copy                                first failing checks
=========================================  ======================================================
flag cleared by axi_rst                    AXI reset, STATUS[16] 0 at XR6
flag without the clear term                clear edge at A - 1 to A + 1, muted beam
flag without the core reset term           core reset, reads from E6 and STATUS 0x00018000 at R5
flag set one edge late                     setting edge at T + 2, clear edge at A + 1
flag set two edges late                    setting edge at T + 3
flag set from the transfer                 setting edge at T + 1, clear edge at A + 2
flag cleared by core_rst_port              core reset, STATUS read at E5 with E1 at an axi_clk edge
flag on an axi_clk flop                    setting edge at T + 2, clear edge at A + 2 and A + 4
write to STATUS clears the flag            no clear
STATUS bit 17 copies the flag              check_status, STATUS upper bits
METAL_REV 0                                each CONFIG read, test=axi before and after the write
CONFIG and STATUS writes answer SLVERR     test=axi CONFIG write, no clear
counters count one edge early              setting edge, SAT_COUNT at T + 1, core burst
counters count two edges late              setting edge, SAT_COUNT at T + 2 and T + 3
counters cleared by core_rst_port          core reset and core burst, SAT_COUNT at E5
clear register not held in an AXI reset    AXI reset, a clear invented by the reset
CLEAR_COUNTERS at X4 acts                  AXI traffic, SAT_COUNT one short
mute gate keeps sat                        muted beam, mute switch
mute gate with the mask at the transfer    mute switch
AXI reset keeps BEAM_MUTE                  AXI traffic, no saturated output after the reset
ready outputs fall one edge early          AXI traffic, write not taken at X4, core burst at E4
ready outputs fall one edge late           core burst, output at E5
ready outputs rise one edge early          AXI reset, read taken at XR5
ARREADY one axi_clk edge late              planned read edges, first read from R5
=========================================  ======================================================
