SAT_SEEN and METAL_REV (ECO 2): STATUS[16] sticky saturation flag in the status counters,
CONFIG[19:16] METAL_REV = 1, the reference model and the testbench run test=satseen.
Applied with patch -p1 after eco/beam_mute.patch.

diff -ruN a/model/prec_model.py b/model/prec_model.py
--- a/model/prec_model.py
+++ b/model/prec_model.py
@@ -29,6 +29,8 @@
     "PIVOT_CLAMPS",
 )
 COUNTER_MAX = 0xFFFF
+CONFIG_BASE = 0x800
+METAL_REV = 1
 
 
 # integer operators
@@ -312,6 +314,11 @@
     return [mute_output(word, mask) for word in words]
 
 
+# CONFIG register
+def config_word(lanes):
+    return (METAL_REV << 16) | CONFIG_BASE | lanes
+
+
 # channel set words
 def pack_record(frame, group, rows):
     words = [(frame & 0xFF) | ((group & 0xF) << 8)]
@@ -363,6 +370,7 @@
     def reset(self):
         self.frame_count = 0
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
+        self.sat_seen = False
         self.sets = [CoefSet("A"), CoefSet("B")]
         self.resync = True
         self.receiving = []
@@ -379,6 +387,7 @@
 
     def clear_counters(self):
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
+        self.sat_seen = False
 
     def write_alpha(self, value):
         self.alpha = value & 0xFFFF
@@ -396,10 +405,13 @@
             | (int(len(self.full_buffers) >= 1) << 13)
             | (int(len(self.full_buffers) >= 2) << 14)
             | (int(self.resync) << 15)
+            | (int(self.sat_seen) << 16)
         )
 
     def count(self, name, amount=1):
         self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)
+        if name == "SAT_COUNT" and amount > 0:
+            self.sat_seen = True
 
     def in_window(self, frame):
         return frame in (self.frame_count, (self.frame_count + 1) & 0xFF)
@@ -821,6 +833,35 @@
           mute_outputs(words, 0x00) == words
           and not any(unpack_output(word)["sat"] for word in mute_outputs(words, 0xFF)))
 
+    print("selftest: saturation flag and metal revision", flush=True)
+
+    def flag_and_count(model):
+        return (model.status() >> 16, model.counters["SAT_COUNT"])
+
+    # saturate every beam through a channel of I / 16
+    model = Slice()
+    model.chan_word(*flush)
+    send_set(model, pack_record(0, 0, [(ZERO, (1 << 10, 0), ZERO)] * POSITIONS))
+    send_vector(model, 0, sof=True, value=100)
+    check("unsaturated outputs leave SAT_SEEN clear", flag_and_count(model) == (0, 0),
+          f"flag and count {flag_and_count(model)}")
+    send_vector(model, 1, value=2047)
+    check("saturated outputs set SAT_SEEN with SAT_COUNT", flag_and_count(model) == (1, 8),
+          f"flag and count {flag_and_count(model)}")
+
+    # AXI reset, clear and core reset
+    model.reset_axi()
+    check("AXI reset keeps SAT_SEEN", flag_and_count(model) == (1, 8), f"flag and count {flag_and_count(model)}")
+    model.clear_counters()
+    check("CLEAR_COUNTERS clears SAT_SEEN", flag_and_count(model) == (0, 0), f"flag and count {flag_and_count(model)}")
+    send_vector(model, 2, value=2047)
+    seen_again = flag_and_count(model) == (1, 8)
+    model.reset()
+    check("core reset clears SAT_SEEN", seen_again and flag_and_count(model) == (0, 0),
+          f"flag and count {flag_and_count(model)}")
+    check("CONFIG reads METAL_REV 1", config_word(1) == 0x00010801 and config_word(2) == 0x00010802,
+          f"CONFIG {config_word(1):08x}")
+
     passed = sum(checks)
     failed = len(checks) - passed
     print(f"{passed} passed, {failed} failed", flush=True)
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -52,7 +52,8 @@
 );
 
   localparam logic [31:0] ID_VALUE     = 32'h5052_4543;
-  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0800 | 32'(LANES);
+  localparam logic [3:0]  METAL_REV    = 4'd1;
+  localparam logic [31:0] CONFIG_VALUE = {12'd0, METAL_REV, 16'h0800} | 32'(LANES);
   localparam logic [1:0]  RESP_OKAY    = 2'b00;
   localparam logic [1:0]  RESP_SLVERR  = 2'b10;
 
@@ -213,15 +214,17 @@
 
   // Core-side counters
   logic [143:0] count;
+  logic         sat_seen;
 
-  status_cnt #(.COUNTERS(9)) u_status (
+  status_cnt #(.COUNTERS(9), .SEEN_EVENT(7)) u_status (
     .clk        (core_clk),
     .rst        (core_rst),
     .axi_rst    (axi_rst),
     .cmd_toggle (cmd_toggle_q),
     .event_in   ({cnt_clamp, cnt_sat, cnt_dropped, cnt_incomplete, cnt_nogroup,
                   cnt_late, cnt_stale, cnt_bad, cnt_done}),
-    .count      (count)
+    .count      (count),
+    .seen       (sat_seen)
   );
 
   // Read data
@@ -231,7 +234,7 @@
   logic [31:0] rd_word;
   logic        rd_known;
 
-  assign status_word = {16'd0, ingest_resync, ingest_full, engine_busy,
+  assign status_word = {15'd0, sat_seen, ingest_resync, ingest_full, engine_busy,
                         set_state_b, set_state_a, frame_count};
 
   always_comb begin
diff -ruN a/rtl/status_cnt.sv b/rtl/status_cnt.sv
--- a/rtl/status_cnt.sv
+++ b/rtl/status_cnt.sv
@@ -1,14 +1,16 @@
 // Status counters and command edge detector
 
 module status_cnt #(
-  parameter int COUNTERS = 9
+  parameter int COUNTERS = 9,
+  parameter int SEEN_EVENT = 0
 ) (
   input  logic                   clk,
   input  logic                   rst,
   input  logic                   axi_rst,
   input  logic                   cmd_toggle,
   input  logic [COUNTERS-1:0]    event_in,
-  output logic [COUNTERS*16-1:0] count
+  output logic [COUNTERS*16-1:0] count,
+  output logic                   seen
 );
 
   // Detect the command toggle
@@ -40,6 +42,18 @@
     end
   end
 
+  // Sticky flag of one event
+  // Load the flag from event_q and clear it with the counters, so that it sets
+  // at the edge where its counter first counts. Keep it a plain flop with no
+  // enable, because a spare scan flop implements it in the metal-only revision.
+  logic seen_q;
+
+  always_ff @(posedge clk) begin
+    seen_q <= (seen_q | event_q[SEEN_EVENT]) & ~(rst | clear_q);
+  end
+
+  assign seen = seen_q;
+
   // Saturating counters
   for (genvar c = 0; c < COUNTERS; c++) begin : g_count
     logic [15:0] count_q;
diff -ruN a/tb/prec_slice_tb.sv b/tb/prec_slice_tb.sv
--- a/tb/prec_slice_tb.sv
+++ b/tb/prec_slice_tb.sv
@@ -37,6 +37,16 @@
 
   localparam int LATENCY_BOUND = 84;
 
+  // Level under test
+  // The level's design file sets TB_METAL_REV. STATUS[16] SAT_SEEN exists from
+  // metal revision 1 on, and reads 0 on the earlier levels.
+`ifndef TB_METAL_REV
+`define TB_METAL_REV 0
+`endif
+  localparam int          METAL_REV = `TB_METAL_REV;
+  localparam bit          HAS_SAT_SEEN = (METAL_REV >= 1);
+  localparam logic [31:0] CONFIG_FIXED = {12'h0, 4'(METAL_REV), 16'h0800};
+
   // Clocks, resets and scan
   logic          core_clk = 1'b0;
   logic          axi_clk = 1'b0;
@@ -300,8 +310,15 @@
     end
   end
 
+  // While out_ready_timed is set, prec_out_ready is high exactly at the edges
+  // from out_ready_first to out_ready_last.
+  bit          out_ready_timed = 0;
+  longint      out_ready_first = 0;
+  longint      out_ready_last = -1;
+
   always @(posedge core_clk) begin
-    if (out_ready_pct >= 100) tb_prec_out_ready <= 1'b1;
+    if (out_ready_timed) tb_prec_out_ready <= (cycle + 1 >= out_ready_first && cycle + 1 <= out_ready_last);
+    else if (out_ready_pct >= 100) tb_prec_out_ready <= 1'b1;
     else if (out_ready_pct <= 0) tb_prec_out_ready <= 1'b0;
     else tb_prec_out_ready <= ($urandom_range(99) < out_ready_pct);
   end
@@ -328,6 +345,49 @@
     cnt[index] = (total > 65535) ? 65535 : int'(total);
   endfunction
 
+  // SAT_COUNT and SAT_SEEN as the registers hold them after each edge, kept
+  // for the last 8 edges. A saturated output transferred at edge T counts at
+  // T + 1. A clear accepted at A acts at A + 2. The core reset acts from the
+  // 5th edge after core_rst_n falls to the 4th after it rises, and drops the
+  // event of the edge before. Nothing is known before the first core reset.
+  int unsigned sat_count_model = 0;
+  bit          sat_seen_model = 0;
+  bit          sat_known = 0;
+  bit          sat_event = 0;
+  int unsigned sat_count_at [8];
+  bit          sat_seen_at [8];
+  bit          sat_known_at [8];
+  longint      clear_edges [$];
+  longint      sat_transfers = 0;
+  int          status_reads = 0;
+  int          status_reads_seen = 0;
+  int          sat_reads = 0;
+
+  function automatic void sat_edge(input bit reset_edge, input bit transfer);
+    bit clear_edge;
+    int slot;
+    while (clear_edges.size() != 0 && clear_edges[0] < cycle) void'(clear_edges.pop_front());
+    clear_edge = (clear_edges.size() != 0 && clear_edges[0] == cycle);
+    if (clear_edge) begin
+      void'(clear_edges.pop_front());
+      for (int k = 0; k < 9; k++) cnt[k] = 0;
+    end
+    if (reset_edge || clear_edge) begin
+      sat_count_model = 0;
+      sat_seen_model = 0;
+      if (reset_edge) sat_known = 1;
+    end else if (sat_event) begin
+      if (sat_count_model < 65535) sat_count_model++;
+      sat_seen_model = 1;
+    end
+    sat_event = transfer && !reset_edge;
+    if (transfer) sat_transfers++;
+    slot = int'(cycle % 8);
+    sat_count_at[slot] = sat_count_model;
+    sat_seen_at[slot] = sat_seen_model;
+    sat_known_at[slot] = sat_known;
+  endfunction
+
   // registers
   logic [15:0] rm_alpha = '0;
   logic [16:0] rm_group [16];
@@ -745,6 +805,9 @@
                      sym_in_ready_s, chan_in_ready_s, prec_out_valid_s));
     in_reset = !core_rst_n;
 
+    // step SAT_COUNT and SAT_SEEN, with the reset seen 4 edges ago
+    sat_edge(core_low[3], prec_out_valid_s && prec_out_ready_s && prec_out_data_s[35]);
+
     // apply the reset to the model at the first edge after it
     if (core_rst_n && core_was_low) begin
       core_release_edge = cycle;
@@ -790,6 +853,8 @@
   logic [1:0]  exp_bresp;
   logic [1:0]  exp_rresp;
   logic [31:0] exp_rdata;
+  logic [31:0] exp_rmask;
+  longint      exp_raccept;
   bit          exp_rcheck;
   logic [11:0] exp_raddr;
   bit          prev_b = 0;
@@ -831,6 +896,7 @@
     logic [11:0] waddr;
     logic [11:0] raddr;
     logic [31:0] value;
+    int slot;
 
     if (trace && (s_axi_awvalid_s || s_axi_wvalid_s || s_axi_bvalid_s || s_axi_arvalid_s || s_axi_rvalid_s || s_axi_arready_s || s_axi_awready_s))
       $display("axi %0d: aw %0d/%0d %03h w %0d/%0d %08h %h b %0d/%0d %0d ar %0d/%0d %03h r %0d/%0d %0d %08h",
@@ -877,8 +943,9 @@
         if (!r_out) fail("read response without a read");
         else begin
           if (s_axi_rresp_s !== exp_rresp) fail($sformatf("RRESP %0d at %03h, expected %0d", s_axi_rresp_s, exp_raddr, exp_rresp));
-          if (exp_rcheck && s_axi_rdata_s !== exp_rdata)
-            fail($sformatf("read %03h returned %08h, expected %08h", exp_raddr, s_axi_rdata_s, exp_rdata));
+          if (exp_rcheck && (s_axi_rdata_s & exp_rmask) !== (exp_rdata & exp_rmask))
+            fail($sformatf("read %03h accepted at edge %0d returned %08h, expected %08h in bits %08h",
+                           exp_raddr, exp_raccept, s_axi_rdata_s, exp_rdata, exp_rmask));
         end
         r_out = 0;
       end else if (r_acc && r_out) fail("read accepted while its response waits");
@@ -896,8 +963,24 @@
         exp_rresp = mapped(raddr) ? 2'b00 : 2'b10;
         exp_rcheck = 1;
         exp_rdata = '0;
+        exp_rmask = '1;
+        exp_raccept = cycle;
+        slot = int'((cycle - 1) % 8);
         if (raddr == R_ID) exp_rdata = 32'h50524543;
-        else if (raddr == R_CONFIG) exp_rcheck = 0;
+        else if (raddr == R_CONFIG) begin
+          exp_rdata = CONFIG_FIXED;
+          exp_rmask = 32'hFFFF_FFF0;
+        end else if (raddr == R_STATUS) begin
+          // a read returns the value held before the edge that accepts it
+          exp_rdata = {15'h0, HAS_SAT_SEEN && sat_seen_at[slot], 16'h0};
+          exp_rmask = (HAS_SAT_SEEN && !sat_known_at[slot]) ? 32'hFFFE_0000 : 32'hFFFF_0000;
+          status_reads++;
+          if (exp_rdata[16]) status_reads_seen++;
+        end else if (raddr == R_SAT) begin
+          exp_rdata = {16'h0, 16'(sat_count_at[slot])};
+          exp_rcheck = sat_known_at[slot];
+          sat_reads++;
+        end
         else if (raddr == R_ALPHA) exp_rdata = {16'h0, rm_alpha};
         else if (raddr == R_MUTE) exp_rdata = {24'h0, rm_mute};
         else if (raddr >= R_GROUP && raddr <= 12'h07C) exp_rdata = {15'h0, rm_group[raddr[5:2]]};
@@ -921,7 +1004,7 @@
           value = strobe({15'h0, rm_group[waddr[5:2]]}, s_axi_wdata_s, s_axi_wstrb_s);
           rm_group[waddr[5:2]] = value[16:0];
         end else if (waddr == R_CMD && s_axi_wdata_s[0] && s_axi_wstrb_s[0]) begin
-          for (int k = 0; k < 9; k++) cnt[k] = 0;
+          clear_edges.push_back(cycle + 2);
           clear_cmds++;
           -> ev_cmd_accept;
         end
@@ -1129,12 +1212,19 @@
 
   task automatic check_counters(input string where);
     logic [31:0] value;
+    logic [31:0] sat_value;
     string names [9] = '{"SETS_DONE", "SETS_BAD", "SETS_STALE", "SETS_LATE", "VEC_NOGROUP",
                          "VEC_INCOMPLETE", "SYM_DROPPED", "SAT_COUNT", "PIVOT_CLAMPS"};
     for (int k = 0; k < 9; k++) begin
       rd(R_SETS_DONE + 12'(4 * k), value);
       if (value !== {16'h0, cnt[k][15:0]}) fail($sformatf("%s: %s is %0d, expected %0d", where, names[k], value, cnt[k]));
+      if (k == C_SAT) sat_value = value;
     end
+
+    // read STATUS beside SAT_COUNT
+    rd(R_STATUS, value);
+    if (value[16] !== (HAS_SAT_SEEN && sat_value != 0))
+      fail($sformatf("%s: STATUS[16] %0d with SAT_COUNT %0d", where, value[16], sat_value));
   endtask
 
   // frame count and the set states as a pair, in either order
@@ -1155,7 +1245,9 @@
     if (value[12]) fail($sformatf("%s: STATUS engine busy", where));
     if (value[14:13] != 2'b00) fail($sformatf("%s: STATUS ingest buffers full %b", where, value[14:13]));
     if (value[15] != ch_discard) fail($sformatf("%s: STATUS discard %0d, expected %0d", where, value[15], ch_discard));
-    if (value[31:16] != 0) fail($sformatf("%s: STATUS upper bits %04h", where, value[31:16]));
+    if (value[31:17] != 0) fail($sformatf("%s: STATUS upper bits %04h", where, value[31:16]));
+    if (value[16] !== (HAS_SAT_SEEN && sat_seen_model))
+      fail($sformatf("%s: STATUS[16] SAT_SEEN %0d, expected %0d", where, value[16], HAS_SAT_SEEN && sat_seen_model));
   endtask
 
   task automatic check_registers(input string where);
@@ -1218,6 +1310,7 @@
   localparam int K_ZERO     = 3;
   localparam int K_IDENTITY = 4;
   localparam int K_WEAKER   = 5;
+  localparam int K_SIXTEENTH = 6;
 
   function automatic record_t make_record(input int frame, input int group, input int kind);
     /* verilator no_inline_task */
@@ -1233,6 +1326,7 @@
           K_WILD:     h[3 * b + j] = $urandom();
           K_ZERO:     h[3 * b + j] = '0;
           K_IDENTITY: h[3 * b + j] = (j == 1) ? 32'h0000_4000 : 32'h0;
+          K_SIXTEENTH: h[3 * b + j] = (j == 1) ? 32'h0000_0400 : 32'h0;
           default: begin
             if (j == 1) h[3 * b + j] = polar(diag);
             else h[3 * b + j] = polar(uniform(0.0, 0.4 * diag));
@@ -1519,8 +1613,13 @@
   endtask
 
   task automatic finish_run();
+    $display("SAT_SEEN: %0d STATUS reads checked, %0d of them expecting bit 16 set, %0d SAT_COUNT reads checked",
+             status_reads, status_reads_seen, sat_reads);
     $display("FIGURE cycles %0d", cycle);
     $display("%0d symbols, %0d vectors (%0d zero), %0d outputs, %0d core resets", sym_accepted, vec_total, vec_zero, out_total, core_resets);
+
+    // Let the AXI monitor check the response that the last read took at this edge.
+    @(negedge core_clk);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
@@ -1556,6 +1655,7 @@
   `TB_TEST(11, test_reset_min)
   `TB_TEST(12, test_cross)
   `TB_TEST(13, test_mute)
+  `TB_TEST(14, test_satseen)
 
   // Runs the test of that name in its process and returns when it has ended
   task automatic run_test(input string name);
@@ -1574,6 +1674,7 @@
       "reset_min":    number = 11;
       "cross":        number = 12;
       "mute":         number = 13;
+      "satseen":      number = 14;
       default: begin
         fail($sformatf("unknown test %s", name));
         return;
diff -ruN a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -510,7 +510,8 @@
     $display("axi: reset values");
     rd(R_ID, value);
     axi_read(R_CONFIG, value, resp);
-    if (value !== {20'h0, 4'd8, 4'h0, 4'(lanes)} || resp !== 2'b00) fail($sformatf("CONFIG %08h", value));
+    $display("axi: CONFIG %08h, METAL_REV %0d", value, value[19:16]);
+    if (value !== (CONFIG_FIXED | 32'(lanes)) || resp !== 2'b00) fail($sformatf("CONFIG %08h, expected %08h", value, CONFIG_FIXED | 32'(lanes)));
     rd(R_CMD, value);
     check_registers("reset");
     check_counters("reset");
@@ -537,8 +538,11 @@
     wr(R_CMD, 32'hFFFF_FFFE);
     rd(R_CMD, value);
     rd(R_ID, value);
+    axi_write(R_CONFIG, 32'h000F_0000, 4'hF, resp);
+    if (resp !== 2'b00) fail($sformatf("write of 000F0000 to CONFIG answered %0d", resp));
     axi_read(R_CONFIG, value, resp);
-    if (value !== {20'h0, 4'd8, 4'h0, 4'(lanes)}) fail($sformatf("CONFIG %08h after a write", value));
+    $display("axi: CONFIG %08h after a write of 000F0000", value);
+    if (value !== (CONFIG_FIXED | 32'(lanes))) fail($sformatf("CONFIG %08h after a write, expected %08h", value, CONFIG_FIXED | 32'(lanes)));
     check_counters("read-only");
     check_status("read-only");
 
@@ -1590,3 +1594,518 @@
     if (mute_switch_edges != 3) fail($sformatf("first output with the new mask left %0d edges after the write, expected 3", mute_switch_edges));
     report_figures(1);
   endtask
+
+  // ---------------------------------------------------------------------------
+  // Saturation flag
+
+  // STATUS[16] as the level shows a flag state
+  function automatic bit seen_bit(input bit seen);
+    return HAS_SAT_SEEN && seen;
+  endfunction
+
+  function automatic string flag_reg_name(input logic [11:0] addr);
+    return (addr == R_SAT) ? "SAT_COUNT" : "STATUS";
+  endfunction
+
+  function automatic string phase_name(input bit between);
+    return between ? "between axi_clk edges" : "at an axi_clk edge";
+  endfunction
+
+  // queue one vector whose beams in the mask saturate through the diagonal
+  // channel, and whose other beams stay well inside the range
+  task automatic sat_vector(input logic [7:0] beams);
+    vector_t v;
+    v = make_vec(four_groups[$urandom_range(0, 3)], 0, 0, 2048);
+    for (int b = 0; b < 8; b++) if (!beams[b]) v.s[b] = random_iq(200);
+    vecs.push_back(v);
+    send_vecs();
+  endtask
+
+  // hold prec_out_ready low, queue a vector and wait for its first output in
+  // the output register
+  task automatic sat_present(input logic [7:0] beams, input bit want_sat, output logic [35:0] word);
+    int waited;
+    out_ready_timed = 1;
+    out_ready_first = 0;
+    out_ready_last = -1;
+    sat_vector(beams);
+    waited = 0;
+    while (!prec_out_valid_s && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    word = prec_out_data_s;
+    if (!prec_out_valid_s) fail("no output reached the output register");
+    else if (word[35] != want_sat) fail($sformatf("waiting output %09h has sat %0d, the step needs %0d", word, word[35], want_sat));
+  endtask
+
+  task automatic sat_check_transfer(input longint at);
+    if (out_last != at) fail($sformatf("last output left at edge %0d, planned %0d", out_last, at));
+  endtask
+
+  task automatic sat_release_at(input longint at);
+    out_ready_first = at;
+    out_ready_last = at;
+  endtask
+
+  // let the waiting output leave two edges from now
+  task automatic sat_release_one(output logic [35:0] word);
+    longint at;
+    @(posedge core_clk);
+    at = cycle + 2;
+    sat_release_at(at);
+    while (cycle < at) @(posedge core_clk);
+    word = prec_out_data_s;
+    @(posedge core_clk);
+    sat_check_transfer(at);
+  endtask
+
+  // let every output leave again and wait for them
+  task automatic sat_flow();
+    out_ready_timed = 0;
+    out_ready_pct = 100;
+    drain();
+  endtask
+
+  task automatic sat_clear();
+    logic [1:0] resp;
+    axi_write(R_CMD, 32'h1, 4'h1, resp);
+    cycles(4);
+  endtask
+
+  // Offer a read of addr, or a CLEAR_COUNTERS write for R_CMD, at this
+  // axi_clk edge P, so that the slave takes it at P + 4, and let the waiting
+  // output leave at P + 4 + offset when move is set.
+  task automatic sat_timed(input logic [11:0] addr, input bit move, input int offset,
+                           output logic [31:0] value, output longint accept);
+    longint planned;
+    int waited;
+    bit write;
+    bit answered;
+    write = (addr == R_CMD);
+    planned = cycle + 4;
+    if (move) sat_release_at(planned + offset);
+    if (write) begin
+      tb_s_axi_awvalid <= 1'b1;
+      tb_s_axi_awaddr <= R_CMD;
+      tb_s_axi_wvalid <= 1'b1;
+      tb_s_axi_wdata <= 32'h1;
+      tb_s_axi_wstrb <= 4'h1;
+    end else begin
+      tb_s_axi_arvalid <= 1'b1;
+      tb_s_axi_araddr <= addr;
+    end
+    accept = -1;
+    waited = 0;
+    while (accept < 0 && waited < 10) begin
+      @(posedge axi_clk);
+      waited++;
+      if (write ? (s_axi_awvalid_s && s_axi_awready_s) : (s_axi_arvalid_s && s_axi_arready_s)) accept = cycle;
+    end
+    tb_s_axi_awvalid <= 1'b0;
+    tb_s_axi_wvalid <= 1'b0;
+    tb_s_axi_arvalid <= 1'b0;
+    if (accept != planned) fail($sformatf("request to %03h taken at edge %0d, planned %0d", addr, accept, planned));
+
+    // wait for the response
+    value = 'x;
+    answered = 0;
+    waited = 0;
+    while (!answered && waited < 10) begin
+      @(posedge axi_clk);
+      waited++;
+      if (write && s_axi_bvalid_s && s_axi_bready_s) answered = 1;
+      if (!write && s_axi_rvalid_s && s_axi_rready_s) begin
+        value = s_axi_rdata_s;
+        answered = 1;
+      end
+    end
+    if (!answered) fail($sformatf("request to %03h never answered", addr));
+  endtask
+
+  // Pulse core_rst_n so that E1, the first edge that sees it low, is an
+  // axi_clk edge (phase 0) or the edge after one (phase 1), and take a read of
+  // addr at E_k. R1, the first edge that sees it high, is E1 + hold. Then read
+  // STATUS at the first axi_clk edge from R5, and SAT_COUNT.
+  task automatic sat_reset_read(input int phase, input int k, input logic [11:0] addr, input int hold,
+                                output logic [31:0] value, output logic [31:0] first_status,
+                                output logic [31:0] first_count, output int first_edge);
+    longint e1;
+    longint r1;
+    longint accept;
+    @(posedge axi_clk);
+    e1 = cycle + 2 + phase;
+    r1 = e1 + hold;
+    fork
+      begin
+        while (cycle < e1 - 1) @(posedge core_clk);
+        #(0.3 * period_ns);
+        core_rst_n = 1'b0;
+        chan_q.delete();
+        sym_q.delete();
+        sym_gap_q.delete();
+        #(real'(hold) * period_ns);
+        core_rst_n = 1'b1;
+      end
+      begin
+        while (cycle < e1 + k - 5) @(posedge axi_clk);
+        sat_timed(addr, 0, 0, value, accept);
+      end
+    join
+
+    // first read from R5
+    do @(posedge axi_clk); while (cycle < r1);
+    sat_timed(R_STATUS, 0, 0, first_status, accept);
+    first_edge = int'(accept - r1) + 1;
+    rd(R_SAT, first_count);
+  endtask
+
+  // flush the ingest and bring up a set and a frame after a core reset
+  task automatic sat_restart();
+    out_ready_timed = 0;
+    out_ready_pct = 100;
+    send_flush();
+    wait_inputs();
+    cycles(20);
+    send_set(ms_n, four_groups, '{K_SIXTEENTH});
+    next_set(4);
+    queue_frame(1, four_groups, 1, 0, 200);
+    send_vecs();
+    drain();
+  endtask
+
+  task automatic test_satseen();
+    logic [35:0] word;
+    logic [31:0] value;
+    logic [31:0] count_value;
+    logic [31:0] status;
+    logic [31:0] first_status;
+    logic [31:0] first_count;
+    logic [1:0]  resp;
+    longint      accept;
+    longint      base;
+    int          first_edge;
+    int          masked;
+    int          refused;
+    watchdog_cycles = 80000;
+    init_run();
+    lat_enable = 0;
+    write_regs(16'h0000, 16'hFFFF, 0);
+    send_set(ms_n, four_groups, '{K_SIXTEENTH});
+    next_set(4);
+    queue_frame(1, four_groups, 1, 0, 200);
+    send_vecs();
+    drain();
+    rd(R_SAT, count_value);
+    rd(R_STATUS, status);
+    $display("satseen: METAL_REV %0d, after reset SAT_COUNT %08h, STATUS %08h", METAL_REV, count_value, status);
+    if (count_value !== 0 || status[16] !== 0) fail($sformatf("SAT_COUNT %08h and STATUS %08h after reset", count_value, status));
+
+    // T is the edge that transfers the output, R the edge that takes the read
+    $display("satseen: reads at and after the edge where the flag sets");
+    for (int n = 0; n < 6; n++) begin
+      logic [11:0] addr;
+      int after;
+      bit want;
+      addr = (n % 2 == 0) ? R_STATUS : R_SAT;
+      after = 1 + n / 2;
+      want = (after > 1);
+      sat_present(8'hFF, 1, word);
+      sat_clear();
+      @(posedge axi_clk);
+      if (after == 3) begin
+        sat_release_at(cycle + 3);
+        @(posedge axi_clk);
+        sat_timed(addr, 0, 0, value, accept);
+      end else sat_timed(addr, 1, -after, value, accept);
+      sat_check_transfer(accept - after);
+      rd(R_SAT, count_value);
+      rd(R_STATUS, status);
+      $display("satseen: output at T %s, %s read at T + %0d returns %08h, then SAT_COUNT %08h and STATUS[16] %0d",
+               phase_name(after != 2), flag_reg_name(addr),
+               after, value, count_value, status[16]);
+      if (addr == R_STATUS && value[16] !== seen_bit(want))
+        fail($sformatf("STATUS read at T + %0d: SAT_SEEN %0d, expected %0d", after, value[16], seen_bit(want)));
+      if (addr == R_SAT && value !== 32'(want))
+        fail($sformatf("SAT_COUNT read at T + %0d: %08h, expected %08h", after, value, 32'(want)));
+      if (count_value !== 1 || status[16] !== seen_bit(1))
+        fail($sformatf("one saturated output: SAT_COUNT %08h and STATUS[16] %0d", count_value, status[16]));
+      sat_flow();
+    end
+
+    // A is the edge that takes the CLEAR_COUNTERS write
+    $display("satseen: clear edge, one saturated output at each edge from A - 1 to A + 4");
+    for (int seen = 0; seen < 2; seen++) begin
+      for (int d = -1; d <= 4; d++) begin
+        bit want;
+        if (seen) begin
+          sat_vector(8'hFF);
+          drain();
+        end
+        sat_present(8'hFF, 1, word);
+        if (!seen) sat_clear();
+        rd(R_SAT, count_value);
+        rd(R_STATUS, status);
+        if (status[16] !== seen_bit(seen) || (count_value != 0) != seen)
+          fail($sformatf("before the clear: SAT_COUNT %08h and STATUS[16] %0d", count_value, status[16]));
+        @(posedge axi_clk);
+        sat_timed(R_CMD, 1, d, value, accept);
+        cycles(10);
+        sat_check_transfer(accept + d);
+        rd(R_SAT, count_value);
+        rd(R_STATUS, status);
+        want = (d >= 2);
+        $display("satseen: SAT_SEEN %0d before, output at A %s %0d: SAT_COUNT %08h, STATUS[16] %0d",
+                 seen, (d < 0) ? "-" : "+", (d < 0) ? -d : d, count_value, status[16]);
+        if (count_value !== 32'(want) || status[16] !== seen_bit(want))
+          fail($sformatf("output at A %s %0d: SAT_COUNT %08h and STATUS[16] %0d, expected %08h and %0d",
+                         (d < 0) ? "-" : "+", (d < 0) ? -d : d, count_value, status[16], 32'(want), seen_bit(want)));
+        sat_flow();
+      end
+    end
+
+    $display("satseen: writes to STATUS and CMD that do not clear");
+    sat_vector(8'hFF);
+    drain();
+    rd(R_SAT, count_value);
+    refused = 0;
+    axi_write(R_STATUS, 32'h0001_0000, 4'hF, resp);
+    if (resp !== 2'b00) refused++;
+    axi_write(R_STATUS, 32'h0, 4'hF, resp);
+    if (resp !== 2'b00) refused++;
+    axi_write(R_CMD, 32'h1, 4'hE, resp);
+    if (resp !== 2'b00) refused++;
+    axi_write(R_CMD, 32'hFFFF_FFFE, 4'hF, resp);
+    if (resp !== 2'b00) refused++;
+    cycles(10);
+    rd(R_SAT, value);
+    rd(R_STATUS, status);
+    $display("satseen: SAT_COUNT %08h before and %08h after, STATUS[16] %0d, %0d of 4 writes refused", count_value, value, status[16], refused);
+    if (refused != 0) fail($sformatf("%0d writes to STATUS or CMD not answered OKAY", refused));
+    if (value !== count_value || count_value == 0 || status[16] !== seen_bit(1))
+      fail($sformatf("writes that do not clear: SAT_COUNT %08h to %08h, STATUS[16] %0d", count_value, value, status[16]));
+
+    $display("satseen: saturated output of a muted beam");
+    sat_clear();
+    mute_write(8'h20);
+    cycles(10);
+    masked = mute_sat_masked;
+    base = sat_transfers;
+    sat_vector(8'h20);
+    drain();
+    rd(R_SAT, count_value);
+    rd(R_STATUS, status);
+    $display("satseen: beam 5 muted, %0d saturated output(s) muted, %0d left with sat: SAT_COUNT %08h, STATUS[16] %0d",
+             mute_sat_masked - masked, sat_transfers - base, count_value, status[16]);
+    if (mute_sat_masked - masked != 1 || sat_transfers != base) fail("the muted beam's saturated output did not leave with sat clear");
+    if (count_value !== 0 || status[16] !== 0) fail($sformatf("muted output: SAT_COUNT %08h and STATUS[16] %0d", count_value, status[16]));
+    base = sat_transfers;
+    sat_vector(8'h04);
+    drain();
+    rd(R_SAT, count_value);
+    rd(R_STATUS, status);
+    $display("satseen: beam 2 not muted, %0d left with sat: SAT_COUNT %08h, STATUS[16] %0d", sat_transfers - base, count_value, status[16]);
+    if (sat_transfers - base != 1 || count_value !== 1 || status[16] !== seen_bit(1))
+      fail($sformatf("unmuted output: SAT_COUNT %08h and STATUS[16] %0d", count_value, status[16]));
+    mute_write(8'h00);
+
+    $display("satseen: mute switched while a saturated output waits");
+    sat_clear();
+    sat_present(8'hFF, 1, word);
+    mute_write(8'h01 << word[32:30]);
+    cycles(4);
+    sat_release_one(word);
+    cycles(4);
+    rd(R_SAT, count_value);
+    rd(R_STATUS, status);
+    $display("satseen: beam %0d waited across a mute and left with sat %0d: SAT_COUNT %08h, STATUS[16] %0d",
+             word[32:30], word[35], count_value, status[16]);
+    if (word[35] !== 1 || count_value !== 1 || status[16] !== seen_bit(1))
+      fail($sformatf("output held across a mute: sat %0d, SAT_COUNT %08h, STATUS[16] %0d", word[35], count_value, status[16]));
+    sat_flow();
+    mute_write(8'hFF);
+    cycles(10);
+    sat_clear();
+    sat_present(8'hFF, 0, word);
+    mute_write(8'h00);
+    cycles(4);
+    sat_release_one(word);
+    cycles(4);
+    rd(R_SAT, count_value);
+    rd(R_STATUS, status);
+    $display("satseen: beam %0d waited across an unmute and left with sat %0d: SAT_COUNT %08h, STATUS[16] %0d",
+             word[32:30], word[35], count_value, status[16]);
+    if (word[35] !== 0 || count_value !== 0 || status[16] !== 0)
+      fail($sformatf("output held across an unmute: sat %0d, SAT_COUNT %08h, STATUS[16] %0d", word[35], count_value, status[16]));
+    sat_flow();
+
+    // XR1 is the first axi_clk edge that sees axi_rst_n high
+    $display("satseen: STATUS read offered while axi_rst_n is low");
+    rd(R_SAT, count_value);
+    @(posedge axi_clk);
+    #(0.3 * period_ns);
+    axi_rst_n = 1'b0;
+    repeat (5) @(posedge axi_clk);
+    tb_s_axi_arvalid <= 1'b1;
+    tb_s_axi_araddr <= R_STATUS;
+    repeat (3) @(posedge axi_clk);
+    #(0.3 * period_ns);
+    axi_rst_n = 1'b1;
+    first_edge = 0;
+    while (first_edge < 12) begin
+      @(posedge axi_clk);
+      first_edge++;
+      if (s_axi_arvalid_s && s_axi_arready_s) break;
+    end
+    tb_s_axi_arvalid <= 1'b0;
+    status = 'x;
+    repeat (4) begin
+      @(posedge axi_clk);
+      if (s_axi_rvalid_s && s_axi_rready_s) status = s_axi_rdata_s;
+    end
+    rd(R_SAT, value);
+    $display("satseen: read taken at XR%0d returns STATUS %08h, SAT_COUNT %08h before and %08h after", first_edge, status, count_value, value);
+    if (first_edge != 6) fail($sformatf("first read after the AXI reset taken at XR%0d, expected XR6", first_edge));
+    if (status[16] !== seen_bit(1) || value !== count_value || count_value == 0)
+      fail($sformatf("AXI reset: STATUS %08h, SAT_COUNT %08h to %08h", status, count_value, value));
+    check_registers("AXI reset");
+
+    // Xn is the nth axi_clk edge that sees axi_rst_n low
+    $display("satseen: AXI reset in traffic with every beam muted, CLEAR_COUNTERS offered to be taken at X4");
+    mute_write(8'hFF);
+    cycles(10);
+    rd(R_SAT, count_value);
+    rd(R_STATUS, status);
+    if (count_value == 0 || status[16] !== seen_bit(1))
+      fail($sformatf("before the AXI reset in traffic: SAT_COUNT %08h and STATUS[16] %0d", count_value, status[16]));
+    base = sat_transfers;
+    repeat (6) sat_vector(8'hFF);
+    cycles(80);
+    @(posedge axi_clk);
+    #(0.3 * period_ns);
+    axi_rst_n = 1'b0;
+    first_edge = 0;
+    for (int x = 1; x <= 8; x++) begin
+      @(posedge axi_clk);
+      if (x == 2) begin
+        tb_s_axi_awvalid <= 1'b1;
+        tb_s_axi_awaddr <= R_CMD;
+        tb_s_axi_wvalid <= 1'b1;
+        tb_s_axi_wdata <= 32'h1;
+        tb_s_axi_wstrb <= 4'h1;
+      end
+      if (s_axi_awvalid_s && s_axi_awready_s) begin
+        first_edge = x;
+        tb_s_axi_awvalid <= 1'b0;
+        tb_s_axi_wvalid <= 1'b0;
+      end
+    end
+    tb_s_axi_awvalid <= 1'b0;
+    tb_s_axi_wvalid <= 1'b0;
+    #(0.3 * period_ns);
+    axi_rst_n = 1'b1;
+    mute_mask = 8'h00;
+    drain();
+    rd(R_SAT, value);
+    rd(R_STATUS, status);
+    $display("satseen: clear taken at X%0d, SAT_COUNT %08h before, %0d saturated outputs left, SAT_COUNT %08h after, STATUS[16] %0d",
+             first_edge, count_value, sat_transfers - base, value, status[16]);
+    if (first_edge != 4) fail($sformatf("CLEAR_COUNTERS taken at X%0d of the AXI reset, expected X4", first_edge));
+    if (sat_transfers == base) fail("no saturated output left after the AXI reset cleared BEAM_MUTE");
+    if (value !== count_value + 32'(sat_transfers - base) || status[16] !== seen_bit(1))
+      fail($sformatf("AXI reset in traffic: SAT_COUNT %08h, expected %08h, STATUS[16] %0d",
+                     value, count_value + 32'(sat_transfers - base), status[16]));
+
+    // E1 is the first edge that sees core_rst_n low
+    $display("satseen: reads around core resets of either phase");
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int k = 3 - phase; k <= 8; k += 2) begin
+        for (int n = 0; n < 2; n++) begin
+          logic [11:0] addr;
+          bit want;
+          addr = n ? R_SAT : R_STATUS;
+          want = (k <= 5);
+          sat_clear();
+          sat_present(8'hFF, 1, word);
+          sat_release_one(word);
+          cycles(4);
+          sat_reset_read(phase, k, addr, 12, value, first_status, first_count, first_edge);
+          $display("satseen: E1 %s, %s read at E%0d returns %08h, STATUS %08h and SAT_COUNT %08h at R%0d",
+                   phase_name(phase), flag_reg_name(addr), k, value,
+                   first_status, first_count, first_edge);
+          if (addr == R_STATUS && value[16] !== seen_bit(want))
+            fail($sformatf("STATUS read at E%0d: SAT_SEEN %0d, expected %0d", k, value[16], seen_bit(want)));
+          if (addr == R_SAT && value !== 32'(want))
+            fail($sformatf("SAT_COUNT read at E%0d: %08h, expected %08h", k, value, 32'(want)));
+          if (first_edge != 5 && first_edge != 6) fail($sformatf("first read after the core reset taken at R%0d", first_edge));
+          if (first_status !== 32'h0000_8000 || first_count !== 0)
+            fail($sformatf("first reads after a core reset: STATUS %08h and SAT_COUNT %08h", first_status, first_count));
+          sat_restart();
+        end
+      end
+    end
+
+    $display("satseen: core reset in a burst of saturated outputs");
+    begin
+      longint q;
+      longint e1;
+      int left [12];
+      int counted;
+      sat_clear();
+      out_ready_timed = 1;
+      out_ready_first = 0;
+      out_ready_last = -1;
+      repeat (3) sat_vector(8'hFF);
+      wait_symbols();
+      cycles(150);
+      @(posedge axi_clk);
+      q = cycle;
+      e1 = q + 8;
+      out_ready_first = q + 2;
+      out_ready_last = q + 60;
+      for (int k = 0; k < 12; k++) left[k] = 0;
+      counted = 0;
+      fork
+        begin
+          while (cycle < e1 - 1) @(posedge core_clk);
+          #(0.3 * period_ns);
+          core_rst_n = 1'b0;
+          chan_q.delete();
+          sym_q.delete();
+          sym_gap_q.delete();
+          #(8.0 * period_ns);
+          core_rst_n = 1'b1;
+        end
+        begin
+          while (cycle < e1) @(posedge axi_clk);
+          sat_timed(R_SAT, 0, 0, value, accept);
+        end
+        begin
+          while (cycle < e1 + 8) begin
+            @(posedge core_clk);
+            if (prec_out_valid_s && prec_out_ready_s) begin
+              if (cycle >= e1) left[cycle - e1 + 1] = 1 + prec_out_data_s[35];
+              if (cycle <= e1 + 2 && prec_out_data_s[35]) counted++;
+            end
+          end
+        end
+      join
+      do @(posedge axi_clk); while (cycle < e1 + 8);
+      sat_timed(R_STATUS, 0, 0, first_status, accept);
+      rd(R_SAT, first_count);
+      $display("satseen: saturated outputs left at E1 to E4: %0d %0d %0d %0d, at E5 to E8: %0d %0d %0d %0d",
+               left[1] == 2, left[2] == 2, left[3] == 2, left[4] == 2, left[5] != 0, left[6] != 0, left[7] != 0, left[8] != 0);
+      $display("satseen: SAT_COUNT read at E5 %08h with %0d saturated outputs up to E3, STATUS %08h and SAT_COUNT %08h at R5",
+               value, counted, first_status, first_count);
+      for (int k = 1; k <= 4; k++) if (left[k] != 2) fail($sformatf("no saturated output left at E%0d of the core reset", k));
+      for (int k = 5; k <= 8; k++) if (left[k] != 0) fail($sformatf("an output left at E%0d of the core reset", k));
+      if (value !== 32'(counted)) fail($sformatf("SAT_COUNT read at E5 %08h, expected %0d", value, counted));
+      if (first_status !== 32'h0000_8000 || first_count !== 0)
+        fail($sformatf("first reads after a core reset: STATUS %08h and SAT_COUNT %08h", first_status, first_count));
+      sat_restart();
+    end
+
+    check_counters("satseen");
+    check_status("satseen");
+    report_figures(0);
+  endtask
