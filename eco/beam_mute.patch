Per-beam output mute (ECO 1): register BEAM_MUTE and the zeroing at the output register,
the reference model and the testbench run test=mute. Applied with patch -p1 to a copy of
the frozen tree.

diff -ruN a/model/prec_model.py b/model/prec_model.py
--- a/model/prec_model.py
+++ b/model/prec_model.py
@@ -300,6 +300,18 @@
     }
 
 
+# BEAM_MUTE at the output register
+def mute_output(word, mask):
+    fields = unpack_output(word)
+    if not (mask >> fields["beam"]) & 1:
+        return word
+    return pack_output(0, 0, fields["beam"], fields["sof"], fields["eof"], False)
+
+
+def mute_outputs(words, mask):
+    return [mute_output(word, mask) for word in words]
+
+
 # channel set words
 def pack_record(frame, group, rows):
     words = [(frame & 0xFF) | ((group & 0xF) << 8)]
@@ -779,6 +791,36 @@
     check("disabled group gives zeros", model.counters["VEC_NOGROUP"] == 1)
     check("symbol for a full buffer is dropped", model.counters["SYM_DROPPED"] == 1)
 
+    print("selftest: beam mute", flush=True)
+
+    # build four vectors of outputs with random fields
+    words = []
+    for vector in range(4):
+        for beam in reversed(range(POSITIONS)):
+            i = rng.randint(-16384, 16383)
+            q = rng.randint(-16384, 16383)
+            words.append(pack_output(i, q, beam, vector == 0, vector == 3, rng.random() < 0.5))
+
+    # mute beams 0, 2, 5 and 7
+    mask = 0xA5
+    muted = mute_outputs(words, mask)
+    muted_ok = True
+    kept_ok = True
+    for word, result in zip(words, muted):
+        before = unpack_output(word)
+        after = unpack_output(result)
+        if (mask >> before["beam"]) & 1:
+            zeroed = after["i"] == 0 and after["q"] == 0 and after["sat"] == 0
+            control = all(after[key] == before[key] for key in ("beam", "sof", "eof"))
+            muted_ok = muted_ok and zeroed and control
+        else:
+            kept_ok = kept_ok and result == word
+    check("muted beams leave with i, q and sat cleared", muted_ok)
+    check("unmuted beams leave unchanged", kept_ok)
+    check("mask 0x00 changes nothing and 0xFF clears every sat",
+          mute_outputs(words, 0x00) == words
+          and not any(unpack_output(word)["sat"] for word in mute_outputs(words, 0xFF)))
+
     passed = sum(checks)
     failed = len(checks) - passed
     print(f"{passed} passed, {failed} failed", flush=True)
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -31,6 +31,7 @@
   input  logic [3:0]  grp_sel,
   output logic [15:0] grp_alpha,
   output logic        grp_enable,
+  output logic [7:0]  beam_mute,
 
   input  logic [7:0]  frame_count,
   input  logic [1:0]  set_state_a,
@@ -62,6 +63,7 @@
   localparam logic [9:0] IDX_ALPHA  = 10'h003;
   localparam logic [9:0] IDX_STATUS = 10'h004;
   localparam logic [9:0] IDX_COUNT  = 10'h005;
+  localparam logic [9:0] IDX_MUTE   = 10'h00E;
   localparam logic [9:0] IDX_GROUP  = 10'h010;
 
   // Write address and data, captured while ready is raised
@@ -117,13 +119,15 @@
   logic       wr_hit_cmd;
   logic       wr_hit_alpha;
   logic       wr_hit_group;
+  logic       wr_hit_mute;
   logic       wr_known;
   logic [3:0] wr_group;
 
   assign wr_hit_cmd   = aw_index_q == IDX_CMD;
   assign wr_hit_alpha = aw_index_q == IDX_ALPHA;
   assign wr_hit_group = aw_index_q[9:4] == IDX_GROUP[9:4];
-  assign wr_known     = (aw_index_q < 10'(IDX_COUNT + 9)) | wr_hit_group;
+  assign wr_hit_mute  = aw_index_q == IDX_MUTE;
+  assign wr_known     = (aw_index_q < 10'(IDX_COUNT + 9)) | wr_hit_mute | wr_hit_group;
   assign wr_group     = aw_index_q[3:0];
 
   // Writable registers
@@ -131,6 +135,7 @@
   logic [15:0] group_alpha_q [16];
   logic [15:0] group_enable_q;
   logic        cmd_toggle_q;
+  logic [7:0]  mute_q;
 
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
@@ -176,9 +181,18 @@
     end
   end
 
+  always_ff @(posedge axi_clk) begin
+    if (axi_rst) begin
+      mute_q <= 8'd0;
+    end else if (wr_accept & wr_hit_mute & w_strb_q[0]) begin
+      mute_q <= w_data_q[7:0];
+    end
+  end
+
   assign alpha      = alpha_q;
   assign grp_alpha  = group_alpha_q[grp_sel];
   assign grp_enable = group_enable_q[grp_sel];
+  assign beam_mute  = mute_q;
 
   // Write response
   always_ff @(posedge axi_clk) begin
@@ -241,6 +255,7 @@
         10'h00B:    rd_word = {16'd0, count[6*16 +: 16]};
         10'h00C:    rd_word = {16'd0, count[7*16 +: 16]};
         10'h00D:    rd_word = {16'd0, count[8*16 +: 16]};
+        IDX_MUTE:   rd_word = {24'd0, mute_q};
         default:    rd_known = 1'b0;
       endcase
     end
diff -ruN a/rtl/out_merge.sv b/rtl/out_merge.sv
--- a/rtl/out_merge.sv
+++ b/rtl/out_merge.sv
@@ -13,6 +13,8 @@
   output logic                 credit_ok,
   input  logic                 credit_take,
 
+  input  logic [7:0]           beam_mute,
+
   output logic                 prec_out_valid,
   input  logic                 prec_out_ready,
   output logic [35:0]          prec_out_data
@@ -72,19 +74,44 @@
     end
   end
 
+  // Beam mute
+  logic [7:0]        mute_core_q;
+  logic [DEPTH-1:0]  entry_muted;
+  logic [35:0]       data_q;
+  logic              muted_q;
+
+  // Sample the mask on every edge, with no reset and no synchronizer, because
+  // axi_clk is a divided copy of core_clk and the path is timed in one cycle.
+  always_ff @(posedge clk) begin
+    mute_core_q <= beam_mute;
+  end
+
+  // Look up the mute bit of every entry beside the read mux, so that the
+  // lookup does not sit in series with the read on the way to the output register.
+  always_comb begin
+    for (int n = 0; n < DEPTH; n++) begin
+      entry_muted[n] = mute_core_q[mem[n][32:30]];
+    end
+  end
+
   // Output register
   always_ff @(posedge clk) begin
     if (rst_port) begin
       prec_out_valid <= 1'b0;
-      prec_out_data <= '0;
+      data_q <= '0;
+      muted_q <= 1'b0;
     end else if (pop) begin
       prec_out_valid <= 1'b1;
-      prec_out_data <= mem[rd_ptr];
+      data_q <= mem[rd_ptr];
+      muted_q <= entry_muted[rd_ptr];
     end else if (prec_out_ready) begin
       prec_out_valid <= 1'b0;
     end
   end
 
+  // Clear sat, i and q of a muted beam after the output register
+  assign prec_out_data = muted_q ? {1'b0, data_q[34:30], 30'd0} : data_q;
+
   // Check one lane write a cycle, each against a reservation
   always_ff @(posedge clk) begin
     if (!rst) begin
diff -ruN a/rtl/prec_slice.sv b/rtl/prec_slice.sv
--- a/rtl/prec_slice.sv
+++ b/rtl/prec_slice.sv
@@ -233,6 +233,8 @@
   end
 
   // Output merge
+  logic [7:0] beam_mute;
+
   out_merge #(.LANES(LANES)) u_out (
     .clk            (core_clk),
     .rst            (core_rst),
@@ -241,6 +243,7 @@
     .lane_data      (lane_out_data),
     .credit_ok      (credit_ok),
     .credit_take    (credit_take),
+    .beam_mute      (beam_mute),
     .prec_out_valid (prec_out_valid),
     .prec_out_ready (prec_out_ready),
     .prec_out_data  (prec_out_data)
@@ -349,6 +352,7 @@
     .grp_sel        (grp_sel),
     .grp_alpha      (grp_alpha),
     .grp_enable     (grp_enable),
+    .beam_mute      (beam_mute),
     .frame_count    (frame_count),
     .set_state_a    (set_state_a),
     .set_state_b    (set_state_b),
diff -ruN a/tb/prec_slice_tb.sv b/tb/prec_slice_tb.sv
--- a/tb/prec_slice_tb.sv
+++ b/tb/prec_slice_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [11:0] R_DROPPED    = 12'h02C;
   localparam logic [11:0] R_SAT        = 12'h030;
   localparam logic [11:0] R_CLAMPS     = 12'h034;
+  localparam logic [11:0] R_MUTE       = 12'h038;
   localparam logic [11:0] R_GROUP      = 12'h040;
 
   // Counter indices, in address order from SETS_DONE
@@ -146,8 +147,13 @@
   logic [31:0]    s_axi_rdata_s;
   logic [1:0]     s_axi_rresp_s;
   logic [319:0]   rtn_out_s;
+  longint         prec_out_entry_s = 0;
 
   always @(negedge core_clk) begin
+    // Record the edge at which the presented output entered, which is the last
+    // edge if valid rose there or the previous output left there. cycle already
+    // holds the number of the next edge.
+    if (prec_out_valid && (!prec_out_valid_s || prec_out_ready_s)) prec_out_entry_s = cycle - 1;
     sym_in_valid_s = sym_in_valid;
     sym_in_data_s = sym_in_data;
     prec_out_ready_s = prec_out_ready;
@@ -181,12 +187,14 @@
 
   // Run control
   string   test_name = "workload";
+  string   scenario = "workload";
   int      seed = 1;
   real     period_ns = 1.0;
   int      lanes = 1;
   longint  cycle = 0;
   int      errors = 0;
   longint  watchdog_cycles = 200000;
+  longint  watchdog_start = 0;
   bit      trace = 0;
 
   function automatic void fail(input string msg);
@@ -211,8 +219,8 @@
   // Watchdog
   always @(posedge core_clk) begin
     cycle <= cycle + 1;
-    if (cycle == watchdog_cycles) begin
-      fail($sformatf("watchdog expired in test %s", test_name));
+    if (cycle == watchdog_start + watchdog_cycles) begin
+      fail($sformatf("watchdog expired in test %s", scenario));
       $display("BENCH FAIL");
       $finish;
     end
@@ -323,6 +331,7 @@
   // registers
   logic [15:0] rm_alpha = '0;
   logic [16:0] rm_group [16];
+  logic [7:0]  rm_mute = '0;
 
   // alignment
   logic [39:0] al_q [8][$];
@@ -370,6 +379,152 @@
   int          chan_transfers = 0;
   int          vec_info [int];
 
+  // ---------------------------------------------------------------------------
+  // Beam mute timeline
+
+  // A change applies to outputs that enter the output register at edge from or
+  // later. The list is kept in the order of from.
+  typedef struct {
+    longint     accept;
+    longint     from;
+    logic [7:0] mask;
+    bit         write;
+    bit         lost;
+  } mute_change_t;
+
+  mute_change_t mute_changes [$];
+  longint       mute_accepts [$];
+  int           mute_lost_writes = 0;
+  int           mute_edge_old = 0;
+  int           mute_edge_new = 0;
+  int           mute_edge_same = 0;
+  int           mute_transfer_same = 0;
+  int           mute_held = 0;
+  int           mute_held_muted = 0;
+  int           mute_held_unmuted = 0;
+  int           mute_reset_old = 0;
+  int           mute_reset_new = 0;
+  int           mute_lost_acted = 0;
+  int           mute_after_reset = 0;
+  int           mute_sat_masked = 0;
+  int           mute_switch_edges = -1;
+  longint       mute_last_transfer = -1;
+  logic [35:0]  mute_last_expected;
+  logic [35:0]  mute_last_word;
+
+  function automatic logic [35:0] muted(input logic [35:0] word, input logic [7:0] mask);
+    if (mask[word[32:30]]) return {1'b0, word[34:30], 30'h0};
+    return word;
+  endfunction
+
+  function automatic void mute_write_seen(input longint accept, input logic [7:0] mask);
+    mute_change_t change;
+
+    // The output monitor may have run first at this edge and not known the
+    // write, so count an output that left here with the old mask now.
+    if (mute_last_transfer == accept && muted(mute_last_expected, mask) !== mute_last_word) mute_transfer_same++;
+
+    change.accept = accept;
+    change.from = accept + 2;
+    change.mask = mask;
+    change.write = 1;
+    change.lost = 0;
+    mute_changes.push_back(change);
+  endfunction
+
+  // Record an AXI reset first seen at axi_clk edge E1. The synchronizer resets
+  // the AXI registers at E5, which is core_clk edge E1 + 8, so the cleared mask
+  // applies from E1 + 10, like a write accepted at E1 + 8.
+  function automatic void mute_reset_seen(input longint first_edge);
+    mute_change_t change;
+    change.accept = first_edge;
+    change.from = first_edge + 10;
+    change.mask = '0;
+    change.write = 0;
+    change.lost = 0;
+    mute_changes.push_back(change);
+  endfunction
+
+  // A write taken after axi_rst_n falls gets no response, but acts from its
+  // own A + 2 until the clear, so it goes in before the reset's change.
+  function automatic void mute_lost_seen(input longint accept, input logic [7:0] mask);
+    mute_change_t change;
+    change.accept = accept;
+    change.from = accept + 2;
+    change.mask = mask;
+    change.write = 1;
+    change.lost = 1;
+    mute_changes.insert(mute_changes.size() - 1, change);
+    mute_lost_writes++;
+  endfunction
+
+  // describe the mask in effect at an entry edge, for failure messages
+  function automatic string mute_context(input longint entry);
+    int k;
+    string text;
+    string source;
+    k = -1;
+    foreach (mute_changes[n]) if (mute_changes[n].from <= entry) k = n;
+    if (k < 0) text = "mask 00";
+    else begin
+      source = !mute_changes[k].write ? "AXI reset seen" : mute_changes[k].lost ? "write taken in an AXI reset" : "write accepted";
+      text = $sformatf("mask %02h from the %s at edge %0d", mute_changes[k].mask, source, mute_changes[k].accept);
+    end
+    if (k + 1 < mute_changes.size() && mute_changes[k + 1].accept <= entry)
+      text = {text, $sformatf(", next change at edge %0d applies from %0d", mute_changes[k + 1].accept, mute_changes[k + 1].from)};
+    return text;
+  endfunction
+
+  // compare an output with its reference under the mask of its entry edge
+  function automatic bit mute_match(input logic [35:0] word, input logic [35:0] expected, input longint entry,
+                                    input longint transfer, input bit tally, output logic [35:0] wanted);
+    int k;
+    logic [7:0] mask;
+    logic [7:0] previous;
+
+    k = -1;
+    foreach (mute_changes[n]) if (mute_changes[n].from <= entry) k = n;
+    mask = (k < 0) ? 8'h00 : mute_changes[k].mask;
+    previous = (k < 1) ? 8'h00 : mute_changes[k - 1].mask;
+    wanted = muted(expected, mask);
+    if (word !== wanted) return 0;
+    if (!tally) return 1;
+
+    // count outputs that tell the new mask from the one before
+    if (k >= 0 && muted(expected, previous) !== wanted) begin
+      if (!mute_changes[k].write) begin
+        mute_after_reset++;
+        if (entry == mute_changes[k].from) mute_reset_new++;
+      end else if (mute_changes[k].lost) mute_lost_acted++;
+      else if (transfer == entry + 1) begin
+        if (mute_switch_edges < 0 || transfer - mute_changes[k].accept < mute_switch_edges)
+          mute_switch_edges = int'(transfer - mute_changes[k].accept);
+        if (entry == mute_changes[k].accept + 2) mute_edge_new++;
+      end
+    end
+
+    // count outputs that tell the old mask from the next one
+    if (k + 1 < mute_changes.size() && muted(expected, mute_changes[k + 1].mask) !== wanted) begin
+      if (!mute_changes[k + 1].write) begin
+        if (entry == mute_changes[k + 1].from - 1) mute_reset_old++;
+      end else if (!mute_changes[k + 1].lost) begin
+        if (entry == mute_changes[k + 1].accept + 1 && transfer == entry + 1) mute_edge_old++;
+        if (entry == mute_changes[k + 1].accept) mute_edge_same++;
+        if (transfer == mute_changes[k + 1].accept) mute_transfer_same++;
+        if (transfer >= mute_changes[k + 1].accept + 3) begin
+          mute_held++;
+          if (mask[word[32:30]]) mute_held_muted++;
+          else mute_held_unmuted++;
+        end
+      end
+    end
+    if (expected[35] && !word[35]) mute_sat_masked++;
+    mute_last_transfer = transfer;
+    mute_last_expected = expected;
+    mute_last_word = word;
+    return 1;
+  endfunction
+
   function automatic bit in_window(input int frame);
     return (frame == ms_n) || (frame == ((ms_n + 1) & 255));
   endfunction
@@ -511,10 +666,11 @@
     ch_words.delete();
   endfunction
 
-  function automatic void sb_output(input logic [35:0] word, input bit in_reset);
+  function automatic void sb_output(input logic [35:0] word, input bit in_reset, input longint entry);
     int b;
     int vid;
     logic [35:0] expected;
+    logic [35:0] wanted;
     b = int'(word[32:30]);
     if (exp_q[b].size() == 0) begin
       if (!in_reset) fail($sformatf("unexpected output %09h on beam %0d", word, b));
@@ -522,10 +678,10 @@
     end
     expected = exp_q[b].pop_front();
     vid = exp_v[b].pop_front();
-    if (word !== expected)
-      fail($sformatf("vector %0d group %0d table %0d beam %0d: output %09h, expected %09h (sat %0d/%0d sof %0d/%0d eof %0d/%0d i %0d/%0d q %0d/%0d)",
-                     vid, vec_info[vid] & 15, vec_info[vid] >> 4, b, word, expected, word[35], expected[35], word[33], expected[33], word[34], expected[34],
-                     $signed(word[14:0]), $signed(expected[14:0]), $signed(word[29:15]), $signed(expected[29:15])));
+    if (!mute_match(word, expected, entry, cycle, 1, wanted))
+      fail($sformatf("vector %0d group %0d table %0d beam %0d entry %0d: output %09h, expected %09h (sat %0d/%0d sof %0d/%0d eof %0d/%0d i %0d/%0d q %0d/%0d, %s)",
+                     vid, vec_info[vid] & 15, vec_info[vid] >> 4, b, entry, word, wanted, word[35], wanted[35], word[33], wanted[33], word[34], wanted[34],
+                     $signed(word[14:0]), $signed(wanted[14:0]), $signed(word[29:15]), $signed(wanted[29:15]), mute_context(entry)));
     if (word[35]) count(C_SAT);
     out_total++;
     if (out_first < 0) out_first = cycle;
@@ -571,6 +727,7 @@
   bit          core_low [4] = '{0, 0, 0, 0};
   bit          core_was_low = 1;
   int          core_resets = 0;
+  longint      core_release_edge = -1;
   bit          prev_out_valid = 0;
   bit          prev_out_ready = 0;
   logic [35:0] prev_out_data = '0;
@@ -590,6 +747,7 @@
 
     // apply the reset to the model at the first edge after it
     if (core_rst_n && core_was_low) begin
+      core_release_edge = cycle;
       sb_core_reset();
       core_resets++;
     end
@@ -604,7 +762,7 @@
       chan_transfers++;
       sb_chan(chan_in_last_s, chan_in_data_s);
     end
-    if (prec_out_valid_s && prec_out_ready_s) sb_output(prec_out_data_s, in_reset);
+    if (prec_out_valid_s && prec_out_ready_s) sb_output(prec_out_data_s, in_reset, prec_out_entry_s);
 
     // output held while stalled
     if (prev_out_valid && !prev_out_ready && prev_core_high && !in_reset) begin
@@ -640,6 +798,7 @@
   logic [1:0]  prev_rresp;
   logic [31:0] prev_rdata;
   int          same_edge = 0;
+  longint      axi_edge_parity = 0;
   int          clear_cmds = 0;
   longint      last_write_cycle = 0;
   longint      last_read_cycle = 0;
@@ -648,11 +807,12 @@
   function automatic bit mapped(input logic [11:0] addr);
     logic [11:0] a;
     a = {addr[11:2], 2'b00};
-    return (a <= 12'h034) || (a >= 12'h040 && a <= 12'h07C);
+    return (a <= 12'h038) || (a >= 12'h040 && a <= 12'h07C);
   endfunction
 
   function automatic void reg_reset();
     rm_alpha = '0;
+    rm_mute = '0;
     for (int g = 0; g < 16; g++) rm_group[g] = 17'h10000;
   endfunction
 
@@ -677,6 +837,7 @@
                cycle, s_axi_awvalid_s, s_axi_awready_s, s_axi_awaddr_s, s_axi_wvalid_s, s_axi_wready_s, s_axi_wdata_s, s_axi_wstrb_s,
                s_axi_bvalid_s, s_axi_bready_s, s_axi_bresp_s, s_axi_arvalid_s, s_axi_arready_s, s_axi_araddr_s,
                s_axi_rvalid_s, s_axi_rready_s, s_axi_rresp_s, s_axi_rdata_s);
+    axi_edge_parity = cycle % 2;
     held = axi_low[0] && axi_low[1] && axi_low[2] && axi_low[3];
     if (held && (s_axi_awready_s || s_axi_wready_s || s_axi_bvalid_s || s_axi_arready_s || s_axi_rvalid_s))
       fail($sformatf("AXI handshake output high in reset: aw %0d w %0d b %0d ar %0d r %0d",
@@ -689,6 +850,13 @@
       prev_b = 0;
       prev_r = 0;
     end
+    if (in_reset && !axi_was_low) mute_reset_seen(cycle);
+
+    // note a BEAM_MUTE write taken while axi_rst_n is low
+    if (in_reset && s_axi_awvalid_s && s_axi_awready_s && s_axi_wvalid_s && s_axi_wready_s &&
+        {s_axi_awaddr_s[11:2], 2'b00} == R_MUTE && s_axi_wstrb_s[0]) begin
+      mute_lost_seen(cycle, s_axi_wdata_s[7:0]);
+    end
     axi_was_low = in_reset;
 
     if (!in_reset) begin
@@ -731,6 +899,7 @@
         if (raddr == R_ID) exp_rdata = 32'h50524543;
         else if (raddr == R_CONFIG) exp_rcheck = 0;
         else if (raddr == R_ALPHA) exp_rdata = {16'h0, rm_alpha};
+        else if (raddr == R_MUTE) exp_rdata = {24'h0, rm_mute};
         else if (raddr >= R_GROUP && raddr <= 12'h07C) exp_rdata = {15'h0, rm_group[raddr[5:2]]};
         else if (mapped(raddr) && raddr != R_CMD) exp_rcheck = 0;
         if (w_acc && waddr == raddr) same_edge++;
@@ -742,6 +911,12 @@
         if (waddr == R_ALPHA) begin
           value = strobe({16'h0, rm_alpha}, s_axi_wdata_s, s_axi_wstrb_s);
           rm_alpha = value[15:0];
+        end else if (waddr == R_MUTE) begin
+          mute_accepts.push_back(cycle);
+          if (s_axi_wstrb_s[0]) begin
+            rm_mute = s_axi_wdata_s[7:0];
+            mute_write_seen(cycle, rm_mute);
+          end
         end else if (waddr >= R_GROUP && waddr <= 12'h07C) begin
           value = strobe({15'h0, rm_group[waddr[5:2]]}, s_axi_wdata_s, s_axi_wstrb_s);
           rm_group[waddr[5:2]] = value[16:0];
@@ -986,6 +1161,7 @@
   task automatic check_registers(input string where);
     logic [31:0] value;
     rd(R_ALPHA, value);
+    rd(R_MUTE, value);
     for (int g = 0; g < 16; g++) rd(R_GROUP + 12'(4 * g), value);
   endtask
 
@@ -1379,6 +1555,7 @@
   `TB_TEST(10, test_resets)
   `TB_TEST(11, test_reset_min)
   `TB_TEST(12, test_cross)
+  `TB_TEST(13, test_mute)
 
   // Runs the test of that name in its process and returns when it has ended
   task automatic run_test(input string name);
@@ -1396,6 +1573,7 @@
       "resets":       number = 10;
       "reset_min":    number = 11;
       "cross":        number = 12;
+      "mute":         number = 13;
       default: begin
         fail($sformatf("unknown test %s", name));
         return;
@@ -1405,14 +1583,39 @@
     wait (test_started == 0);
   endtask
 
+  // A run may name several tests, separated by commas, which run one after
+  // the other. Each brings the slice up again and has its own watchdog.
   initial begin
+    string names [$];
+    int start;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
     void'($urandom(seed));
     reg_reset();
     $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);
-    run_test(test_name);
+
+    // split the list of tests
+    start = 0;
+    for (int c = 0; c <= test_name.len(); c++) begin
+      if (c == test_name.len() || test_name[c] == ",") begin
+        names.push_back(test_name.substr(start, c - 1));
+        start = c + 1;
+      end
+    end
+
+    foreach (names[n]) begin
+      scenario = names[n];
+      if (n > 0) begin
+        $display("test %s after %s, at cycle %0d", scenario, names[n - 1], cycle);
+        out_ready_pct = 100;
+        axi_ready_pct = 100;
+        sym_idle_pct = 0;
+        phase_delay();
+      end
+      watchdog_start = cycle;
+      run_test(scenario);
+    end
     finish_run();
   end
 
diff -ruN a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -499,7 +499,7 @@
     logic [31:0] value;
     logic [1:0] resp;
     logic [11:0] addr;
-    logic [11:0] unmapped [$] = '{12'h038, 12'h03C, 12'h080, 12'h084, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [$] = '{12'h03C, 12'h080, 12'h084, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
     logic [11:0] readonly [$] = '{R_ID, R_CONFIG, R_STATUS, R_SETS_DONE, R_SETS_BAD, R_SETS_STALE, R_SETS_LATE,
                                   R_NOGROUP, R_INCOMPLETE, R_DROPPED, R_SAT, R_CLAMPS};
     int seen;
@@ -527,7 +527,7 @@
 
     $display("axi: read-write registers with random strobes");
     for (int k = 0; k < 60; k++) begin
-      addr = ($urandom_range(0, 3) == 0) ? R_ALPHA : R_GROUP + 12'(4 * $urandom_range(0, 15));
+      addr = ($urandom_range(0, 3) == 0) ? ($urandom_range(0, 1) ? R_ALPHA : R_MUTE) : R_GROUP + 12'(4 * $urandom_range(0, 15));
       axi_check(addr | 12'($urandom_range(0, 3)), $urandom(), 4'($urandom_range(0, 15)));
     end
     check_registers("strobes");
@@ -1000,9 +1000,18 @@
   // Cross-check with the reference model's vectors
 
   logic [35:0] cap_q [$];
+  longint      cap_entry_q [$];
+  longint      cap_cycle_q [$];
   bit          cap_enable = 0;
+  logic [7:0]  case_masks [$];
 
-  always @(posedge core_clk) if (cap_enable && core_rst_n && prec_out_valid_s && prec_out_ready_s) cap_q.push_back(prec_out_data_s);
+  always @(posedge core_clk) begin
+    if (cap_enable && core_rst_n && prec_out_valid_s && prec_out_ready_s) begin
+      cap_q.push_back(prec_out_data_s);
+      cap_entry_q.push_back(prec_out_entry_s);
+      cap_cycle_q.push_back(cycle);
+    end
+  end
 
   function automatic int data_lines(input string path);
     int fd;
@@ -1056,6 +1065,10 @@
     int fd;
     string line;
     int matched;
+    bit muting;
+
+    // skip the model's SAT_COUNT when a beam is muted
+    muting = (rm_mute != 0);
 
     base = {"tests/cases/", name};
     n_chan = data_lines({base, ".chan.hex"});
@@ -1109,6 +1122,8 @@
     for (int k = 0; k < n_chan; k++) chan_q.push_back(chan[k]);
     for (int k = 0; k < n_out; k++) file_q[outs[k][32:30]].push_back(outs[k]);
     cap_q.delete();
+    cap_entry_q.delete();
+    cap_cycle_q.delete();
     cap_enable = 1;
 
     for (int k = 0; k < n_sym; k++) begin
@@ -1121,6 +1136,14 @@
       sym_q.push_back(syms[k]);
       sym_gap_q.push_back(0);
     end
+
+    // change the mute mask while the case streams
+    foreach (case_masks[k]) begin
+      cycles($urandom_range(20, 60));
+      $display("cross: %s, BEAM_MUTE %02h in traffic", name, case_masks[k]);
+      wr(R_MUTE, {24'h0, case_masks[k]});
+    end
+    if (case_masks.size() != 0 || muting) want[C_SAT] = -1;
     drain();
     cap_enable = 0;
 
@@ -1132,8 +1155,10 @@
       if (file_q[b].size() == 0) fail($sformatf("cross %s: output %09h on beam %0d beyond the model's", name, cap_q[k], b));
       else begin
         logic [35:0] expected;
+        logic [35:0] wanted;
         expected = file_q[b].pop_front();
-        if (cap_q[k] !== expected) fail($sformatf("cross %s: output %0d is %09h, model %09h", name, k, cap_q[k], expected));
+        if (!mute_match(cap_q[k], expected, cap_entry_q[k], cap_cycle_q[k], 0, wanted))
+          fail($sformatf("cross %s: output %0d is %09h, model %09h (%s)", name, k, cap_q[k], wanted, mute_context(cap_entry_q[k])));
         else matched++;
       end
     end
@@ -1167,3 +1192,401 @@
     foreach (cases[k]) run_case(cases[k]);
     report_figures(1);
   endtask
+
+  // ---------------------------------------------------------------------------
+  // Beam mute
+
+  logic [7:0] mute_mask = '0;
+  int         mute_pairs_tight = 0;
+
+  task automatic mute_write(input logic [7:0] mask);
+    logic [1:0] resp;
+    axi_write(R_MUTE, {24'h0, mask}, 4'hF, resp);
+    if (resp !== 2'b00) fail($sformatf("BEAM_MUTE write answered %0d", resp));
+    mute_mask = mask;
+  endtask
+
+  // keep the symbol stream going
+  task automatic mute_feed();
+    if (sym_q.size() < 400) begin
+      queue_frame(60, four_groups, 0, 0, 2048);
+      send_vecs();
+    end
+  endtask
+
+  // Keep both write channels valid across the first acceptance, so that the
+  // slave takes the second write at its minimum spacing.
+  task automatic mute_pair(input logic [7:0] first, input logic [7:0] second);
+    int taken;
+    int waited;
+    longint spacing;
+    @(posedge axi_clk);
+    tb_s_axi_awvalid <= 1'b1;
+    tb_s_axi_awaddr <= R_MUTE;
+    tb_s_axi_wvalid <= 1'b1;
+    tb_s_axi_wdata <= {24'h0, first};
+    tb_s_axi_wstrb <= 4'hF;
+    taken = 0;
+    waited = 0;
+    while (taken < 2 && waited < 40) begin
+      @(posedge axi_clk);
+      waited++;
+      if (s_axi_awvalid_s && s_axi_awready_s) begin
+        taken++;
+        tb_s_axi_wdata <= {24'h0, second};
+      end
+    end
+    tb_s_axi_awvalid <= 1'b0;
+    tb_s_axi_wvalid <= 1'b0;
+    mute_mask = second;
+    cycles(8);
+    if (taken < 2) begin
+      fail($sformatf("BEAM_MUTE pair %02h %02h: %0d of 2 writes taken", first, second, taken));
+      return;
+    end
+
+    // measure the spacing of the accepting edges
+    spacing = mute_accepts[mute_accepts.size() - 1] - mute_accepts[mute_accepts.size() - 2];
+    $display("mute: writes %02h and %02h accepted %0d core_clk edges apart", first, second, spacing);
+    if (spacing < 6) fail($sformatf("two writes accepted %0d core_clk edges apart, minimum 6", spacing));
+    if (spacing == 6) mute_pairs_tight++;
+  endtask
+
+  // Outputs in steady traffic enter every other edge, at one phase to
+  // axi_clk, so every other write is timed into the burst after a stall,
+  // where outputs enter on consecutive edges.
+  task automatic mute_switch(input string where);
+    int edge_old;
+    int edge_new;
+    int edge_same;
+    int transfer_same;
+    edge_old = mute_edge_old;
+    edge_new = mute_edge_new;
+    edge_same = mute_edge_same;
+    transfer_same = mute_transfer_same;
+    out_ready_pct = 100;
+    for (int k = 0; k < 40; k++) begin
+      if (k >= 6 && mute_edge_old != edge_old && mute_edge_new != edge_new &&
+          mute_edge_same != edge_same && mute_transfer_same != transfer_same) break;
+      mute_feed();
+      if (k % 2 == 0) begin
+        cycles($urandom_range(12, 24));
+        mute_write((mute_mask == 8'hFF) ? 8'h00 : 8'hFF);
+      end else begin
+        out_ready_pct = 0;
+        cycles($urandom_range(8, 20));
+        fork
+          mute_write((mute_mask == 8'hFF) ? 8'h00 : 8'hFF);
+          begin
+            cycles($urandom_range(0, 4));
+            out_ready_pct = 100;
+          end
+        join
+      end
+      cycles(8);
+    end
+    edge_old = mute_edge_old - edge_old;
+    edge_new = mute_edge_new - edge_new;
+    edge_same = mute_edge_same - edge_same;
+    transfer_same = mute_transfer_same - transfer_same;
+    $display("mute: %s, %0d outputs entered at A + 1 with the old mask, %0d at A + 2 with the new", where, edge_old, edge_new);
+    $display("mute: %s, %0d outputs entered and %0d left at A with the old mask", where, edge_same, transfer_same);
+    if (edge_old == 0) fail($sformatf("%s: no output entered at A + 1 of a write with prec_out_ready high", where));
+    if (edge_new == 0) fail($sformatf("%s: no output entered at A + 2 of a write with prec_out_ready high", where));
+    if (edge_same == 0) fail($sformatf("%s: no output of a switched beam entered at the edge that took the write", where));
+    if (transfer_same == 0) fail($sformatf("%s: no output of a switched beam left at the edge that took the write", where));
+  endtask
+
+  // Release the core reset at an axi_clk edge or between two, with a mask set,
+  // then bring up a new set and frame.
+  task automatic mute_core_reset(input bit at_axi_edge, input logic [7:0] mask);
+    logic [31:0] value;
+    string phase;
+    mute_feed();
+    mute_write(mask);
+    cycles($urandom_range(20, 60));
+
+    // pulse the reset from a point 0.3 cycles after the chosen edge
+    @(posedge axi_clk);
+    if (!at_axi_edge) @(posedge core_clk);
+    #(0.3 * period_ns);
+    core_rst_n = 1'b0;
+    chan_q.delete();
+    sym_q.delete();
+    sym_gap_q.delete();
+    #(9.0 * period_ns);
+    core_rst_n = 1'b1;
+    cycles(10);
+    phase = ((core_release_edge - axi_edge_parity) % 2 == 0) ? "at an axi_clk edge" : "between axi_clk edges";
+    $display("mute: core reset released at edge %0d, %s", core_release_edge, phase);
+    if (((core_release_edge - axi_edge_parity) % 2 == 0) != at_axi_edge)
+      fail($sformatf("core reset released at edge %0d, not at the chosen phase", core_release_edge));
+
+    // check the mask kept, then start a set and a frame
+    rd(R_MUTE, value);
+    if (value !== {24'h0, mask}) fail($sformatf("BEAM_MUTE reads %08h after a core reset, expected %02h", value, mask));
+    send_flush();
+    send_set(ms_n, four_groups, '{K_WILD, K_COND, K_WEAK, K_COND});
+    next_set(4);
+    queue_frame(60, four_groups, 1, 0, 2048);
+    send_vecs();
+    cycles(150);
+  endtask
+
+  // Offer a BEAM_MUTE write so that the slave would take it at axi_clk edge E
+  // offset, counting E1 as the first edge that sees axi_rst_n low. The request
+  // is dropped before the reset ends, so a write that is not taken is lost.
+  task automatic mute_reset_write(input int offset, input logic [7:0] old_mask, input logic [7:0] mask);
+    int position;
+    int taken;
+    logic [31:0] value;
+    mute_feed();
+    mute_write(old_mask);
+    cycles($urandom_range(20, 40));
+    @(posedge axi_clk);
+    taken = -99;
+    fork
+      begin
+        repeat (2) @(posedge axi_clk);
+        #(0.3 * period_ns);
+        axi_rst_n = 1'b0;
+        #(16.0 * period_ns);
+        axi_rst_n = 1'b1;
+      end
+      begin
+        // raise both write channels two edges before the aimed edge
+        position = -2;
+        repeat (offset) begin
+          @(posedge axi_clk);
+          position++;
+        end
+        tb_s_axi_awvalid <= 1'b1;
+        tb_s_axi_awaddr <= R_MUTE;
+        tb_s_axi_wvalid <= 1'b1;
+        tb_s_axi_wdata <= {24'h0, mask};
+        tb_s_axi_wstrb <= 4'hF;
+        while (taken < -2 && position < 6) begin
+          @(posedge axi_clk);
+          position++;
+          if (s_axi_awvalid_s && s_axi_awready_s) taken = position;
+        end
+        tb_s_axi_awvalid <= 1'b0;
+        tb_s_axi_wvalid <= 1'b0;
+      end
+    join
+    mute_mask = 8'h00;
+    if (taken < -2) $display("mute: write of %02h aimed at E%0d of an AXI reset, not taken", mask, offset);
+    else $display("mute: write of %02h aimed at E%0d of an AXI reset, taken at E%0d", mask, offset, taken);
+    if (offset <= 4 && taken != offset) fail($sformatf("write aimed at E%0d of an AXI reset taken at E%0d", offset, taken));
+    if (offset > 4 && taken >= -2) fail($sformatf("write taken at E%0d of an AXI reset, after the ready outputs fall", taken));
+    rd(R_MUTE, value);
+    if (value !== 32'h0) fail($sformatf("BEAM_MUTE reads %08h after an AXI reset with a write at E%0d", value, offset));
+    check_registers("AXI reset");
+    cycles(20);
+  endtask
+
+  // Stall the output so that the FIFO fills, pulse axi_rst_n, and end the
+  // stall a few edges after E1, so that outputs enter the output register on
+  // consecutive edges across E1 + 9 and E1 + 10, where the clear applies.
+  task automatic mute_reset_burst();
+    int release_edges;
+    logic [31:0] value;
+    logic [1:0] resp;
+    mute_feed();
+    out_ready_pct = 100;
+    mute_write(8'hFF);
+    cycles($urandom_range(20, 40));
+    out_ready_pct = 0;
+    cycles($urandom_range(24, 40));
+    release_edges = $urandom_range(1, 6);
+    @(posedge axi_clk);
+    #(0.3 * period_ns);
+    fork
+      begin
+        axi_rst_n = 1'b0;
+        #(2.0 * period_ns * $urandom_range(4, 8));
+        axi_rst_n = 1'b1;
+      end
+      begin
+        // prec_out_ready rises after edge E1 + release_edges + 1
+        @(posedge axi_clk);
+        #((release_edges + 0.2) * period_ns);
+        out_ready_pct = 100;
+      end
+    join
+    mute_mask = 8'h00;
+    axi_read(R_MUTE, value, resp);
+    if (value !== 32'h0 || resp !== 2'b00) fail($sformatf("BEAM_MUTE reads %08h after the AXI reset", value));
+    check_registers("AXI reset");
+    cycles(20);
+  endtask
+
+  task automatic test_mute();
+    logic [31:0] value;
+    logic [1:0] resp;
+    int waited;
+    int seen;
+    real rate;
+    logic [7:0] pairs [8] = '{8'h0F, 8'hF0, 8'hFF, 8'h00, 8'h00, 8'hFF, 8'h81, 8'h18};
+    watchdog_cycles = 60000;
+    init_run();
+    lat_enable = 0;
+
+    $display("mute: reset value, strobes and responses");
+    axi_read(R_MUTE, value, resp);
+    if (value !== 32'h0 || resp !== 2'b00) fail($sformatf("BEAM_MUTE reset value %08h, response %0d", value, resp));
+    axi_write(R_MUTE, 32'hFFFF_FFFF, 4'hF, resp);
+    if (resp !== 2'b00) fail($sformatf("BEAM_MUTE write answered %0d", resp));
+    rd(R_MUTE, value);
+    if (value !== 32'h0000_00FF) fail($sformatf("BEAM_MUTE reads %08h after writing all ones", value));
+    axi_write(R_MUTE, 32'h0, 4'hE, resp);
+    rd(R_MUTE, value);
+    if (value !== 32'h0000_00FF) fail($sformatf("BEAM_MUTE reads %08h after a write with WSTRB[0] clear", value));
+    axi_write(R_MUTE, 32'hFFFF_FF5A, 4'h1, resp);
+    rd(R_MUTE, value);
+    if (value !== 32'h0000_005A) fail($sformatf("BEAM_MUTE reads %08h after writing 5A with WSTRB 1", value));
+    axi_write(12'h03C, 32'hFFFF_FFFF, 4'hF, resp);
+    if (resp !== 2'b10) fail($sformatf("write to 03C answered %0d, expected SLVERR", resp));
+    axi_read(12'h03C, value, resp);
+    if (value !== 32'h0 || resp !== 2'b10) fail($sformatf("read of 03C returned %08h with response %0d", value, resp));
+    rd(R_MUTE, value);
+    if (value !== 32'h0000_005A) fail($sformatf("BEAM_MUTE reads %08h after a write to 03C", value));
+
+    $display("mute: read and write of BEAM_MUTE together");
+    seen = same_edge;
+    for (int k = 0; k < 10; k++) begin
+      int offset;
+      offset = (k % 5) - 2;
+      fork
+        begin
+          if (offset > 0) repeat (offset) @(posedge axi_clk);
+          mute_write(8'($urandom()));
+        end
+        begin
+          if (offset < 0) repeat (-offset) @(posedge axi_clk);
+          rd(R_MUTE, value);
+        end
+      join
+    end
+    if (same_edge == seen) fail("no BEAM_MUTE read was taken at the edge of a write to it");
+
+    $display("mute: reference case saturate, beams 0 and 6 muted across a core reset");
+    mute_write(8'h41);
+    case_masks = '{8'hFF, 8'h00, 8'h48};
+    run_case("saturate");
+    case_masks.delete();
+    mute_mask = 8'h48;
+    $display("mute: %0d saturated outputs muted so far, SAT_COUNT %0d", mute_sat_masked, cnt[C_SAT]);
+
+    $display("mute: sustained traffic on wild and conditioned channels");
+    write_regs(16'h0000, 16'hFFFF, 0);
+    send_set(ms_n, four_groups, '{K_WILD, K_COND, K_WEAK, K_COND});
+    next_set(4);
+    queue_frame(60, four_groups, 1, 0, 2048);
+    send_vecs();
+    cycles(150);
+
+    $display("mute: all beams muted and released, prec_out_ready high at the switch");
+    mute_switch("first switch");
+
+    $display("mute: switch-over after core resets of either phase");
+    mute_core_reset(1, 8'hA5);
+    mute_switch("core reset at an axi_clk edge");
+    mute_core_reset(0, 8'h5A);
+    mute_switch("core reset between axi_clk edges");
+
+    $display("mute: single beams under random back-pressure");
+    out_ready_pct = 60;
+    for (int k = 0; k < 16; k++) begin
+      mute_feed();
+      cycles($urandom_range(4, 40));
+      mute_write(8'h01 << (k % 8));
+    end
+
+    $display("mute: prec_out_ready low across the switch");
+    for (int k = 0; k < 4; k++) begin
+      mute_feed();
+      out_ready_pct = 100;
+      cycles($urandom_range(10, 20));
+      out_ready_pct = 0;
+      cycles(2);
+      waited = 0;
+      while (!prec_out_valid_s && waited < 200) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      mute_write(~mute_mask);
+      cycles($urandom_range(2, 8));
+      out_ready_pct = 100;
+    end
+    cycles(20);
+    $display("mute: %0d outputs waited across a switch with the old mask, %0d of them muted and %0d unmuted",
+             mute_held, mute_held_muted, mute_held_unmuted);
+    if (mute_held_muted == 0) fail("no muted output waited in the output register across an unmute");
+    if (mute_held_unmuted == 0) fail("no unmuted output waited in the output register across a mute");
+
+    $display("mute: two writes at the minimum spacing");
+    for (int k = 0; k < 4; k++) begin
+      mute_feed();
+      out_ready_pct = (k < 2) ? 100 : 70;
+      cycles($urandom_range(10, 30));
+      mute_pair(pairs[2 * k], pairs[2 * k + 1]);
+    end
+    if (mute_pairs_tight == 0) fail("no two writes were accepted 6 core_clk edges apart");
+
+    $display("mute: random masks under random back-pressure");
+    out_ready_pct = 80;
+    for (int k = 0; k < 12; k++) begin
+      mute_feed();
+      cycles($urandom_range(4, 60));
+      mute_write(8'($urandom()));
+    end
+    out_ready_pct = 100;
+
+    $display("mute: AXI resets in traffic with every beam muted, outputs entering on consecutive edges");
+    for (int k = 0; k < 8; k++) begin
+      if (k >= 2 && mute_reset_old != 0 && mute_reset_new != 0) break;
+      mute_reset_burst();
+    end
+    mute_feed();
+    cycles(100);
+    drain();
+    $display("mute: %0d outputs entered at E1 + 9 with the old mask, %0d at E1 + 10 with the cleared mask",
+             mute_reset_old, mute_reset_new);
+    $display("mute: %0d outputs unmuted after AXI resets", mute_after_reset);
+    if (mute_reset_old == 0) fail("no output of a muted beam entered at E1 + 9 of an AXI reset");
+    if (mute_reset_new == 0) fail("no output of a muted beam entered at E1 + 10 of an AXI reset");
+
+    $display("mute: writes near axi_rst_n in traffic");
+    for (int offset = 0; offset <= 5; offset++) mute_reset_write(offset, 8'h3C, 8'hC3);
+    drain();
+    $display("mute: %0d writes taken in AXI reset windows, %0d outputs with their mask", mute_lost_writes, mute_lost_acted);
+    if (mute_lost_writes != 4) fail($sformatf("%0d writes taken in AXI reset windows, expected 4", mute_lost_writes));
+    if (mute_lost_acted == 0) fail("no output showed the mask of a write taken in an AXI reset");
+
+    $display("mute: rate and latency, 500 vectors offered every cycle with beams 0, 2, 5 and 7 muted");
+    mute_write(8'hA5);
+    cycles(20);
+    lat_enable = 1;
+    out_first = -1;
+    out_window_count = 0;
+    queue_frame(500, four_groups, 0, 0);
+    send_vecs();
+    drain();
+    lat_enable = 0;
+    rate = (out_window_count > 1) ? real'(out_window_count - 1) * 1000.0 / real'(out_last - out_first) : 0.0;
+    $display("mute: %0d outputs between cycles %0d and %0d", out_window_count, out_first, out_last);
+    $display("FIGURE beam_symbols_per_kcycle %0d", int'(rate));
+    if (rate < 500.0 * lanes) fail($sformatf("sustained rate %0.1f beam-symbols per 1000 cycles, bound %0d", rate, 500 * lanes));
+
+    $display("mute: counters");
+    check_counters("mute");
+    check_status("mute");
+    rd(R_SAT, value);
+    $display("mute: SAT_COUNT %0d, %0d outputs transferred with sat, %0d saturated outputs muted", value, cnt[C_SAT], mute_sat_masked);
+    if (cnt[C_SAT] == 0) fail("no output was transferred with sat set");
+    if (mute_sat_masked == 0) fail("no saturated output was muted");
+    $display("FIGURE mute_switch_edges %0d", mute_switch_edges);
+    if (mute_switch_edges != 3) fail($sformatf("first output with the new mask left %0d edges after the write, expected 3", mute_switch_edges));
+    report_figures(1);
+  endtask
