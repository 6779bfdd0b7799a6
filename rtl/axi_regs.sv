// AXI4-Lite register block

module axi_regs #(
  parameter int LANES = 1
) (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_rst_port,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [15:0] alpha,
  input  logic [3:0]  grp_sel,
  output logic [15:0] grp_alpha,
  output logic        grp_enable,

  input  logic [7:0]  frame_count,
  input  logic [1:0]  set_state_a,
  input  logic [1:0]  set_state_b,
  input  logic        engine_busy,
  input  logic [1:0]  ingest_full,
  input  logic        ingest_resync,

  input  logic        cnt_done,
  input  logic        cnt_bad,
  input  logic        cnt_stale,
  input  logic        cnt_late,
  input  logic        cnt_nogroup,
  input  logic        cnt_incomplete,
  input  logic        cnt_dropped,
  input  logic        cnt_sat,
  input  logic        cnt_clamp
);

  localparam logic [31:0] ID_VALUE     = 32'h5052_4543;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0800 | 32'(LANES);
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  // Word indices of the register map
  localparam logic [9:0] IDX_ID     = 10'h000;
  localparam logic [9:0] IDX_CONFIG = 10'h001;
  localparam logic [9:0] IDX_CMD    = 10'h002;
  localparam logic [9:0] IDX_ALPHA  = 10'h003;
  localparam logic [9:0] IDX_STATUS = 10'h004;
  localparam logic [9:0] IDX_COUNT  = 10'h005;
  localparam logic [9:0] IDX_GROUP  = 10'h010;

  // Write address and data, captured while ready is raised
  logic        aw_ready_q;
  logic [9:0]  aw_index_q;
  logic [16:0] w_data_q;
  logic [2:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        wr_accept;

  assign wr_accept = aw_ready_q & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst_port) begin
      aw_ready_q <= 1'b0;
    end else begin
      aw_ready_q <= s_axi_awvalid & s_axi_wvalid & ~aw_ready_q & ~b_valid_q;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (~aw_ready_q) begin
      aw_index_q <= s_axi_awaddr[11:2];
      w_data_q   <= s_axi_wdata[16:0];
      w_strb_q   <= s_axi_wstrb[2:0];
    end
  end

  // Read address, captured while ready is raised
  logic       ar_ready_q;
  logic [9:0] ar_index_q;
  logic       r_valid_q;
  logic       rd_accept;

  assign rd_accept = ar_ready_q & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst_port) begin
      ar_ready_q <= 1'b0;
    end else begin
      ar_ready_q <= s_axi_arvalid & ~ar_ready_q & ~r_valid_q;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (~ar_ready_q) begin
      ar_index_q <= s_axi_araddr[11:2];
    end
  end

  // Decode the write
  logic       wr_hit_cmd;
  logic       wr_hit_alpha;
  logic       wr_hit_group;
  logic       wr_known;
  logic [3:0] wr_group;

  assign wr_hit_cmd   = aw_index_q == IDX_CMD;
  assign wr_hit_alpha = aw_index_q == IDX_ALPHA;
  assign wr_hit_group = aw_index_q[9:4] == IDX_GROUP[9:4];
  assign wr_known     = (aw_index_q < 10'(IDX_COUNT + 9)) | wr_hit_group;
  assign wr_group     = aw_index_q[3:0];

  // Writable registers
  logic [15:0] alpha_q;
  logic [15:0] group_alpha_q [16];
  logic [15:0] group_enable_q;
  logic        cmd_toggle_q;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      alpha_q <= 16'd0;
    end else if (wr_accept & wr_hit_alpha) begin
      if (w_strb_q[0]) begin
        alpha_q[7:0] <= w_data_q[7:0];
      end
      if (w_strb_q[1]) begin
        alpha_q[15:8] <= w_data_q[15:8];
      end
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic wr_this;

    assign wr_this = wr_accept & wr_hit_group & (wr_group == 4'(g));

    always_ff @(posedge axi_clk) begin
      if (axi_rst) begin
        group_alpha_q[g]  <= 16'd0;
        group_enable_q[g] <= 1'b1;
      end else if (wr_this) begin
        if (w_strb_q[0]) begin
          group_alpha_q[g][7:0] <= w_data_q[7:0];
        end
        if (w_strb_q[1]) begin
          group_alpha_q[g][15:8] <= w_data_q[15:8];
        end
        if (w_strb_q[2]) begin
          group_enable_q[g] <= w_data_q[16];
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      cmd_toggle_q <= 1'b0;
    end else if (wr_accept & wr_hit_cmd & w_strb_q[0] & w_data_q[0]) begin
      cmd_toggle_q <= ~cmd_toggle_q;
    end
  end

  assign alpha      = alpha_q;
  assign grp_alpha  = group_alpha_q[grp_sel];
  assign grp_enable = group_enable_q[grp_sel];

  // Write response
  always_ff @(posedge axi_clk) begin
    if (axi_rst_port) begin
      b_valid_q <= 1'b0;
    end else if (wr_accept) begin
      b_valid_q <= 1'b1;
    end else if (s_axi_bready) begin
      b_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (wr_accept) begin
      b_resp_q <= wr_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Core-side counters
  logic [143:0] count;

  status_cnt #(.COUNTERS(9)) u_status (
    .clk        (core_clk),
    .rst        (core_rst),
    .axi_rst    (axi_rst),
    .cmd_toggle (cmd_toggle_q),
    .event_in   ({cnt_clamp, cnt_sat, cnt_dropped, cnt_incomplete, cnt_nogroup,
                  cnt_late, cnt_stale, cnt_bad, cnt_done}),
    .count      (count)
  );

  // Read data
  // Core-side values are read directly, because axi_clk is a divided copy
  // of core_clk and the two are timed together.
  logic [31:0] status_word;
  logic [31:0] rd_word;
  logic        rd_known;

  assign status_word = {16'd0, ingest_resync, ingest_full, engine_busy,
                        set_state_b, set_state_a, frame_count};

  always_comb begin
    rd_word  = 32'd0;
    rd_known = 1'b1;
    if (ar_index_q[9:4] == IDX_GROUP[9:4]) begin
      rd_word = {15'd0, group_enable_q[ar_index_q[3:0]], group_alpha_q[ar_index_q[3:0]]};
    end else begin
      case (ar_index_q)
        IDX_ID:     rd_word = ID_VALUE;
        IDX_CONFIG: rd_word = CONFIG_VALUE;
        IDX_CMD:    rd_word = 32'd0;
        IDX_ALPHA:  rd_word = {16'd0, alpha_q};
        IDX_STATUS: rd_word = status_word;
        10'h005:    rd_word = {16'd0, count[0*16 +: 16]};
        10'h006:    rd_word = {16'd0, count[1*16 +: 16]};
        10'h007:    rd_word = {16'd0, count[2*16 +: 16]};
        10'h008:    rd_word = {16'd0, count[3*16 +: 16]};
        10'h009:    rd_word = {16'd0, count[4*16 +: 16]};
        10'h00A:    rd_word = {16'd0, count[5*16 +: 16]};
        10'h00B:    rd_word = {16'd0, count[6*16 +: 16]};
        10'h00C:    rd_word = {16'd0, count[7*16 +: 16]};
        10'h00D:    rd_word = {16'd0, count[8*16 +: 16]};
        default:    rd_known = 1'b0;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst_port) begin
      r_valid_q <= 1'b0;
    end else if (rd_accept) begin
      r_valid_q <= 1'b1;
    end else if (s_axi_rready) begin
      r_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (rd_accept) begin
      s_axi_rdata <= rd_word;
      s_axi_rresp <= rd_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Port outputs
  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready  = aw_ready_q;
  assign s_axi_bvalid  = b_valid_q;
  assign s_axi_bresp   = b_resp_q;
  assign s_axi_arready = ar_ready_q;
  assign s_axi_rvalid  = r_valid_q;

endmodule
