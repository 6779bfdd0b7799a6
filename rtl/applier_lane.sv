// Applier lane

module applier_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        set,
  input  logic [3:0]  group,
  input  logic        zero,
  input  logic        sof,
  input  logic        eof,
  input  logic        sym_valid,
  input  logic [23:0] sym,

  output logic [3:0]  rd_en,
  output logic [3:0]  rd_set,
  output logic [27:0] rd_addr,
  input  logic [63:0] rd_data_c1,
  input  logic [63:0] rd_data_c2,
  input  logic [63:0] rd_data_lf,
  input  logic [63:0] rd_data_lb,

  output logic        vec_end,
  output logic        vec_end_set,

  output logic        out_valid,
  output logic [35:0] out_data
);

  // Sequencer
  logic       sym_shift;
  logic [3:0] data_valid;
  logic [1:0] data_index;
  logic       band_first;
  logic       band_second;
  logic       band_mask_prev;
  logic       band_mask_next;
  logic       scale_issue;
  logic [2:0] scale_index;
  logic       scale_bank;
  logic       fwd_high;
  logic       fwd_mask;
  logic       fwd_round;
  logic       fwd_acc;
  logic       back_high;
  logic       back_mask;
  logic       back_round;
  logic       back_acc;
  logic       feed_load;
  logic [2:0] feed_index;
  logic       feed_bank;
  logic       out_load;
  logic [2:0] out_beam;
  logic       out_zero;
  logic       out_sof;
  logic       out_eof;

  lane_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .set            (set),
    .group          (group),
    .zero           (zero),
    .sof            (sof),
    .eof            (eof),
    .sym_shift      (sym_shift),
    .rd_en          (rd_en),
    .rd_set         (rd_set),
    .rd_addr        (rd_addr),
    .data_valid     (data_valid),
    .data_index     (data_index),
    .band_first     (band_first),
    .band_second    (band_second),
    .band_mask_prev (band_mask_prev),
    .band_mask_next (band_mask_next),
    .scale_issue    (scale_issue),
    .scale_index    (scale_index),
    .scale_bank     (scale_bank),
    .fwd_high       (fwd_high),
    .fwd_mask       (fwd_mask),
    .fwd_round      (fwd_round),
    .fwd_acc        (fwd_acc),
    .back_high      (back_high),
    .back_mask      (back_mask),
    .back_round     (back_round),
    .back_acc       (back_acc),
    .feed_load      (feed_load),
    .feed_index     (feed_index),
    .feed_bank      (feed_bank),
    .out_load       (out_load),
    .out_beam       (out_beam),
    .out_zero       (out_zero),
    .out_sof        (out_sof),
    .out_eof        (out_eof),
    .vec_end        (vec_end),
    .vec_end_set    (vec_end_set)
  );

  // Symbol window s_b-1, s_b, s_b+1. It also shifts when s_8 would arrive,
  // so that step 7 finds s_6 and s_7 whatever the gap to the next vector.
  logic [23:0] sym_old;
  logic [23:0] sym_mid;
  logic [23:0] sym_new;
  logic [23:0] sym_cur;

  always_ff @(posedge clk) begin
    if (sym_valid || sym_shift) begin
      sym_old <= sym_mid;
      sym_mid <= sym_new;
      sym_new <= sym;
    end
  end

  // Hold s_b for the second slot, the next vector's s_0 may shift the window
  always_ff @(posedge clk) begin
    if (band_first)
      sym_cur <= sym_mid;
  end

  // Capture bank words in the cycle after each read
  logic [31:0] c1_high;
  logic [31:0] h_band;
  logic [31:0] h_next;
  logic [20:0] scale_word [4];
  logic [63:0] lf_word;
  logic [63:0] lb_word;

  always_ff @(posedge clk) begin
    if (data_valid[0])
      c1_high <= rd_data_c1[63:32];
    if (data_valid[1])
      h_next <= rd_data_c2[31:0];
    if (data_valid[1])
      scale_word[data_index] <= rd_data_c2[52:32];
    if (data_valid[2])
      lf_word <= rd_data_lf;
    if (data_valid[3])
      lb_word <= rd_data_lb;
  end

  // Present H_b-1,b for the first slot, then H_b,b
  always_ff @(posedge clk) begin
    h_band <= data_valid[0] ? rd_data_c1[31:0] : c1_high;
  end

  // MAC0, conj(H_b-1,b) s_b-1 then conj(H_b,b) s_b, adds MAC1's term
  logic [36:0] mac1_re_sum;
  logic [36:0] mac1_re_carry;
  logic [36:0] mac1_im_sum;
  logic [36:0] mac1_im_carry;
  logic [39:0] t;

  cmac_band u_mac0 (
    .clk           (clk),
    .sym           (band_second ? sym_cur : sym_old),
    .mask          (band_first ? band_mask_prev : !band_second),
    .acc           (band_second),
    .h             (h_band),
    .peer_re_sum   (mac1_re_sum[29:0]),
    .peer_re_carry (mac1_re_carry[29:0]),
    .peer_im_sum   (mac1_im_sum[29:0]),
    .peer_im_carry (mac1_im_carry[29:0]),
    .t             (t)
  );

  // MAC1, conj(H_b+1,b) s_b+1, or m z in a free slot
  logic [20:0] scale_sel;
  logic [39:0] z;

  assign scale_sel = scale_word[scale_index[1:0]];

  cmac_scale u_mac1 (
    .clk      (clk),
    .scale    (scale_issue),
    .sym      (sym_new),
    .mask     (band_first ? band_mask_next : 1'b1),
    .m        (scale_sel[15:0]),
    .sh       (scale_sel[20:16]),
    .h        (h_next),
    .z        (z),
    .re_sum   (mac1_re_sum),
    .re_carry (mac1_re_carry),
    .im_sum   (mac1_im_sum),
    .im_carry (mac1_im_carry)
  );

  // Scaling result into the w buffers
  logic       scale_valid_q;
  logic [4:0] scale_sh_q;
  logic [2:0] scale_index_q;
  logic       scale_bank_q;

  always_ff @(posedge clk) begin
    if (rst)
      scale_valid_q <= 1'b0;
    else
      scale_valid_q <= scale_issue;
  end

  always_ff @(posedge clk) begin
    scale_sh_q <= scale_sel[20:16];
    scale_index_q <= scale_index;
    scale_bank_q <= scale_bank;
  end

  logic        w_valid;
  logic [2:0]  w_index;
  logic        w_bank;
  logic [39:0] w;
  logic [39:0] w_feed;

  lane_scale u_scale (
    .clk      (clk),
    .rst      (rst),
    .valid    (scale_valid_q),
    .sh       (scale_sh_q),
    .index    (scale_index_q),
    .bank     (scale_bank_q),
    .re_sum   (mac1_re_sum),
    .re_carry (mac1_re_carry),
    .im_sum   (mac1_im_sum),
    .im_carry (mac1_im_carry),
    .w_valid  (w_valid),
    .w_index  (w_index),
    .w_bank   (w_bank),
    .w        (w)
  );

  lane_wbuf u_wbuf (
    .clk      (clk),
    .wr_en    (w_valid),
    .wr_bank  (w_bank),
    .wr_index (w_index),
    .wr_data  (w),
    .rd_en    (feed_load),
    .rd_bank  (feed_bank),
    .rd_index (feed_index),
    .rd_data  (w_feed)
  );

  // MAC2, forward substitution
  cmac_loop #(.CONJ(1'b0)) u_mac2 (
    .clk     (clk),
    .coef    (fwd_high ? lf_word[63:32] : lf_word[31:0]),
    .mask    (fwd_mask),
    .round   (fwd_round),
    .use_acc (fwd_acc),
    .feed    (t),
    .result  (z)
  );

  // MAC3, back substitution
  logic [39:0] x;

  cmac_loop #(.CONJ(1'b1)) u_mac3 (
    .clk     (clk),
    .coef    (back_high ? lb_word[63:32] : lb_word[31:0]),
    .mask    (back_mask),
    .round   (back_round),
    .use_acc (back_acc),
    .feed    (w_feed),
    .result  (x)
  );

  // Round x to the symbol unit and saturate to 15 bits
  logic [20:0] x_re_half;
  logic [20:0] x_im_half;
  logic [14:0] y_re;
  logic [14:0] y_im;
  logic        y_re_clamped;
  logic        y_im_clamped;

  assign x_re_half = {x[19], x[19:0]} + 21'd8;
  assign x_im_half = {x[39], x[39:20]} + 21'd8;

  cmac_sat #(.IN(17), .OUT(15)) u_sat_re (
    .value   (x_re_half[20:4]),
    .result  (y_re),
    .clamped (y_re_clamped)
  );

  cmac_sat #(.IN(17), .OUT(15)) u_sat_im (
    .value   (x_im_half[20:4]),
    .result  (y_im),
    .clamped (y_im_clamped)
  );

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= out_load;
  end

  // Give a vector without coefficients zeros with sat clear
  always_ff @(posedge clk) begin
    if (out_load)
      out_data <= {!out_zero && (y_re_clamped || y_im_clamped), out_eof, out_sof, out_beam, out_zero ? 30'd0 : {y_im, y_re}};
  end

endmodule
