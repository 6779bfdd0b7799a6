// prec_slice top level

module prec_slice #(
  parameter int LANES = 1
) (
  input  logic          core_clk,
  input  logic          axi_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,

  input  logic          sym_in_valid,
  output logic          sym_in_ready,
  input  logic [39:0]   sym_in_data,

  output logic          prec_out_valid,
  input  logic          prec_out_ready,
  output logic [35:0]   prec_out_data,

  input  logic          chan_in_valid,
  output logic          chan_in_ready,
  input  logic [63:0]   chan_in_data,
  input  logic          chan_in_last,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  input  logic [319:0]  rtn_in,
  output logic [319:0]  rtn_out,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Reset synchronizers
  logic core_rst_port;
  logic core_rst;
  logic axi_rst_port;
  logic axi_rst;

  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_port  (core_rst_port),
    .rst_logic (core_rst)
  );

  rst_sync u_axi_rst (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_port  (axi_rst_port),
    .rst_logic (axi_rst)
  );

  // Symbol input and stream buffers
  logic          vec_valid;
  logic [191:0]  vec_data;
  logic [3:0]    vec_group;
  logic          vec_sof;
  logic          vec_eof;
  logic          vec_take;
  logic          drop_frame_start;
  logic          cnt_incomplete;
  logic          cnt_dropped;

  stream_buf #(.LANES(LANES)) u_sbuf (
    .clk              (core_clk),
    .rst              (core_rst),
    .rst_port         (core_rst_port),
    .sym_in_valid     (sym_in_valid),
    .sym_in_ready     (sym_in_ready),
    .sym_in_data      (sym_in_data),
    .vec_valid        (vec_valid),
    .vec_data         (vec_data),
    .vec_group        (vec_group),
    .vec_sof          (vec_sof),
    .vec_eof          (vec_eof),
    .vec_take         (vec_take),
    .drop_frame_start (drop_frame_start),
    .cnt_incomplete   (cnt_incomplete),
    .cnt_dropped      (cnt_dropped)
  );

  // Coefficient set selection for the vector at the head
  logic          use_set;
  logic          use_valid;
  logic [15:0]   use_groups;
  logic          take_frame_start;

  // Crossbar to the lanes
  logic [LANES-1:0]     lane_start;
  logic [LANES-1:0]     lane_set;
  logic [LANES*4-1:0]   lane_group;
  logic [LANES-1:0]     lane_zero;
  logic [LANES-1:0]     lane_sof;
  logic [LANES-1:0]     lane_eof;
  logic [LANES-1:0]     lane_sym_valid;
  logic [LANES*24-1:0]  lane_sym;
  logic                 credit_ok;
  logic                 credit_take;
  logic                 cnt_nogroup;

  band_xbar #(.LANES(LANES)) u_xbar (
    .clk            (core_clk),
    .rst            (core_rst),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .vec_group      (vec_group),
    .vec_sof        (vec_sof),
    .vec_eof        (vec_eof),
    .vec_take       (vec_take),
    .use_set        (use_set),
    .use_valid      (use_valid),
    .use_groups     (use_groups),
    .frame_start    (take_frame_start),
    .credit_ok      (credit_ok),
    .credit_take    (credit_take),
    .cnt_nogroup    (cnt_nogroup),
    .lane_start     (lane_start),
    .lane_set       (lane_set),
    .lane_group     (lane_group),
    .lane_zero      (lane_zero),
    .lane_sof       (lane_sof),
    .lane_eof       (lane_eof),
    .lane_sym_valid (lane_sym_valid),
    .lane_sym       (lane_sym)
  );

  // Coefficient banks and set states
  logic [7:0]           bank_wr_en;
  logic [6:0]           bank_wr_addr;
  logic [63:0]          bank_wr_data;
  logic [7:0]           frame_count;
  logic                 set_free;
  logic                 free_set;
  logic                 set_begin;
  logic [7:0]           set_frame;
  logic                 set_end;
  logic [15:0]          set_groups;
  logic [LANES*4-1:0]   rd_en;
  logic [LANES*4-1:0]   rd_set;
  logic [LANES*28-1:0]  rd_addr;
  logic [63:0]          rd_data_c1;
  logic [63:0]          rd_data_c2;
  logic [63:0]          rd_data_lf;
  logic [63:0]          rd_data_lb;
  logic [LANES-1:0]     lane_end;
  logic [LANES-1:0]     lane_end_set;
  logic                 cnt_late;
  logic                 cnt_done;
  logic [1:0]           set_state_a;
  logic [1:0]           set_state_b;

  coef_bank #(.LANES(LANES)) u_bank (
    .clk              (core_clk),
    .rst              (core_rst),
    .wr_en            (bank_wr_en),
    .wr_addr          (bank_wr_addr),
    .wr_data          (bank_wr_data),
    .frame_count      (frame_count),
    .set_free         (set_free),
    .free_set         (free_set),
    .set_begin        (set_begin),
    .set_frame        (set_frame),
    .set_end          (set_end),
    .set_groups       (set_groups),
    .use_sof          (vec_sof),
    .use_set          (use_set),
    .use_valid        (use_valid),
    .use_groups       (use_groups),
    .take_frame_start (take_frame_start),
    .drop_frame_start (drop_frame_start),
    .lane_begin       (lane_start),
    .lane_begin_set   (lane_set),
    .lane_end         (lane_end),
    .lane_end_set     (lane_end_set),
    .rd_en            (rd_en),
    .rd_set           (rd_set),
    .rd_addr          (rd_addr),
    .rd_data_c1       (rd_data_c1),
    .rd_data_c2       (rd_data_c2),
    .rd_data_lf       (rd_data_lf),
    .rd_data_lb       (rd_data_lb),
    .cnt_late         (cnt_late),
    .cnt_done         (cnt_done),
    .set_state_a      (set_state_a),
    .set_state_b      (set_state_b)
  );

  // Applier lanes
  logic [LANES-1:0]     lane_out_valid;
  logic [LANES*36-1:0]  lane_out_data;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    applier_lane #(.LANE(n), .LANES(LANES)) u_lane (
      .clk        (core_clk),
      .rst        (core_rst),
      .start      (lane_start[n]),
      .set        (lane_set[n]),
      .group      (lane_group[n*4 +: 4]),
      .zero       (lane_zero[n]),
      .sof        (lane_sof[n]),
      .eof        (lane_eof[n]),
      .sym_valid  (lane_sym_valid[n]),
      .sym        (lane_sym[n*24 +: 24]),
      .rd_en      (rd_en[n*4 +: 4]),
      .rd_set     (rd_set[n*4 +: 4]),
      .rd_addr    (rd_addr[n*28 +: 28]),
      .rd_data_c1 (rd_data_c1),
      .rd_data_c2 (rd_data_c2),
      .rd_data_lf (rd_data_lf),
      .rd_data_lb (rd_data_lb),
      .vec_end    (lane_end[n]),
      .vec_end_set(lane_end_set[n]),
      .out_valid  (lane_out_valid[n]),
      .out_data   (lane_out_data[n*36 +: 36])
    );
  end

  // Output merge
  out_merge #(.LANES(LANES)) u_out (
    .clk            (core_clk),
    .rst            (core_rst),
    .rst_port       (core_rst_port),
    .lane_valid     (lane_out_valid),
    .lane_data      (lane_out_data),
    .credit_ok      (credit_ok),
    .credit_take    (credit_take),
    .prec_out_valid (prec_out_valid),
    .prec_out_ready (prec_out_ready),
    .prec_out_data  (prec_out_data)
  );

  // Channel ingest
  logic          buf_valid;
  logic [7:0]    buf_frame;
  logic [4:0]    buf_records;
  logic          buf_rd_en;
  logic [7:0]    buf_rd_addr;
  logic [63:0]   buf_rd_data;
  logic          buf_release;
  logic          cnt_bad;
  logic [1:0]    ingest_full;
  logic          ingest_resync;

  chan_ingest u_ingest (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_port      (core_rst_port),
    .chan_in_valid (chan_in_valid),
    .chan_in_ready (chan_in_ready),
    .chan_in_data  (chan_in_data),
    .chan_in_last  (chan_in_last),
    .buf_valid     (buf_valid),
    .buf_frame     (buf_frame),
    .buf_records   (buf_records),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .buf_release   (buf_release),
    .cnt_bad       (cnt_bad),
    .full          (ingest_full),
    .resync        (ingest_resync)
  );

  // Factorization engine
  logic [15:0]   reg_alpha;
  logic [3:0]    grp_sel;
  logic [15:0]   grp_alpha;
  logic          grp_enable;
  logic          cnt_stale;
  logic          cnt_clamp;
  logic          engine_busy;

  fact_engine u_fact (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .buf_valid    (buf_valid),
    .buf_frame    (buf_frame),
    .buf_records  (buf_records),
    .buf_rd_en    (buf_rd_en),
    .buf_rd_addr  (buf_rd_addr),
    .buf_rd_data  (buf_rd_data),
    .buf_release  (buf_release),
    .frame_count  (frame_count),
    .set_free     (set_free),
    .free_set     (free_set),
    .set_begin    (set_begin),
    .set_frame    (set_frame),
    .set_end      (set_end),
    .set_groups   (set_groups),
    .wr_en        (bank_wr_en),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .alpha        (reg_alpha),
    .grp_sel      (grp_sel),
    .grp_alpha    (grp_alpha),
    .grp_enable   (grp_enable),
    .cnt_stale    (cnt_stale),
    .cnt_clamp    (cnt_clamp),
    .busy         (engine_busy)
  );

  // Register block
  logic cnt_sat;

  assign cnt_sat = prec_out_valid & prec_out_ready & prec_out_data[35];

  axi_regs #(.LANES(LANES)) u_regs (
    .axi_clk        (axi_clk),
    .axi_rst        (axi_rst),
    .axi_rst_port   (axi_rst_port),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .alpha          (reg_alpha),
    .grp_sel        (grp_sel),
    .grp_alpha      (grp_alpha),
    .grp_enable     (grp_enable),
    .frame_count    (frame_count),
    .set_state_a    (set_state_a),
    .set_state_b    (set_state_b),
    .engine_busy    (engine_busy),
    .ingest_full    (ingest_full),
    .ingest_resync  (ingest_resync),
    .cnt_done       (cnt_done),
    .cnt_bad        (cnt_bad),
    .cnt_stale      (cnt_stale),
    .cnt_late       (cnt_late),
    .cnt_nogroup    (cnt_nogroup),
    .cnt_incomplete (cnt_incomplete),
    .cnt_dropped    (cnt_dropped),
    .cnt_sat        (cnt_sat),
    .cnt_clamp      (cnt_clamp)
  );

  // Return-link pass-through
  rtn_pipe u_rtn (
    .clk     (core_clk),
    .rtn_in  (rtn_in),
    .rtn_out (rtn_out)
  );

  // Scan outputs until scan insertion
  assign scan_out = '0;

endmodule
