// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  logic          core_clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          sym_in_ready;
  logic          prec_out_valid;
  logic [35:0]   prec_out_data;
  logic          chan_in_ready;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic [319:0]  rtn_out;
  logic [7:0]    scan_out;
  int            reset_cycles;
  int            passed;
  int            failed;

  prec_slice dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .sym_in_valid   (1'b0),
    .sym_in_ready   (sym_in_ready),
    .sym_in_data    (40'd0),
    .prec_out_valid (prec_out_valid),
    .prec_out_ready (1'b1),
    .prec_out_data  (prec_out_data),
    .chan_in_valid  (1'b0),
    .chan_in_ready  (chan_in_ready),
    .chan_in_data   (64'd0),
    .chan_in_last   (1'b0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .rtn_in         (320'd0),
    .rtn_out        (rtn_out),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks: axi_clk rises with every other core_clk edge
  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) axi_clk <= ~axi_clk;

  // Check one output for unknown bits
  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      $display("FAIL %s is unknown (%b)", name, value);
      failed++;
    end else begin
      passed++;
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    reset_cycles = 8;
    if ($test$plusargs("no_reset")) reset_cycles = 0;
    $display("four-state reset check: resets held for %0d axi_clk cycles", reset_cycles);
    if (reset_cycles == 0) begin
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    repeat (2 * reset_cycles) @(posedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    $display("checking control outputs over 40 cycles after release");
    repeat (40) begin
      @(negedge core_clk);
      check("sym_in_ready", sym_in_ready);
      check("prec_out_valid", prec_out_valid);
      check("chan_in_ready", chan_in_ready);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("scan_out", scan_out);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
