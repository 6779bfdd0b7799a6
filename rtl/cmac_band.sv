// Channel band complex MAC forming t

module cmac_band (
  input  logic        clk,

  input  logic [23:0] sym,
  input  logic        mask,
  input  logic        acc,

  input  logic [31:0] h,
  input  logic [29:0] peer_re_sum,
  input  logic [29:0] peer_re_carry,
  input  logic [29:0] peer_im_sum,
  input  logic [29:0] peer_im_carry,

  output logic [39:0] t
);

  localparam int WIDTH  = 30;
  localparam int YWIDTH = 16;
  localparam int DIGITS = 6;
  localparam int PART_ROWS = 2 * DIGITS + 5;
  localparam int FRAC   = 10;

  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (YWIDTH + 2 * k + 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] BIAS = bias();

  // Encode the symbol one cycle ahead
  logic [DIGITS-1:0] sr_one;
  logic [DIGITS-1:0] sr_two;
  logic [DIGITS-1:0] sr_neg;
  logic [DIGITS-1:0] si_one;
  logic [DIGITS-1:0] si_two;
  logic [DIGITS-1:0] si_neg;
  logic [DIGITS-1:0] nsr_neg;
  logic [DIGITS-1:0] unused_one;
  logic [DIGITS-1:0] unused_two;

  cmac_booth #(.WIDTH(12)) u_enc_sr (
    .value  (sym[11:0]),
    .negate (1'b0),
    .mask   (mask),
    .one    (sr_one),
    .two    (sr_two),
    .neg    (sr_neg)
  );

  cmac_booth #(.WIDTH(12)) u_enc_si (
    .value  (sym[23:12]),
    .negate (1'b0),
    .mask   (mask),
    .one    (si_one),
    .two    (si_two),
    .neg    (si_neg)
  );

  cmac_booth #(.WIDTH(12)) u_enc_nsr (
    .value  (sym[11:0]),
    .negate (1'b1),
    .mask   (mask),
    .one    (unused_one),
    .two    (unused_two),
    .neg    (nsr_neg)
  );

  logic [DIGITS-1:0] sr_one_q;
  logic [DIGITS-1:0] sr_two_q;
  logic [DIGITS-1:0] sr_neg_q;
  logic [DIGITS-1:0] si_one_q;
  logic [DIGITS-1:0] si_two_q;
  logic [DIGITS-1:0] si_neg_q;
  logic [DIGITS-1:0] nsr_neg_q;
  logic              acc_q;
  logic [1:0]        load_q;

  always_ff @(posedge clk) begin
    sr_one_q <= sr_one;
    sr_two_q <= sr_two;
    sr_neg_q <= sr_neg;
    si_one_q <= si_one;
    si_two_q <= si_two;
    si_neg_q <= si_neg;
    nsr_neg_q <= nsr_neg;
    acc_q <= acc;
  end

  // One load enable for each part of t
  for (genvar k = 0; k < 2; k++) begin : g_load
    (* keep *)
    always_ff @(posedge clk) begin
      load_q[k] <= acc_q;
    end
  end

  // Partial products of conj(h) s: real hr sr + hi si, imaginary hr si - hi sr
  logic [DIGITS-1:0][WIDTH-1:0] pp_re_a;
  logic [DIGITS-1:0][WIDTH-1:0] pp_re_b;
  logic [DIGITS-1:0][WIDTH-1:0] pp_im_a;
  logic [DIGITS-1:0][WIDTH-1:0] pp_im_b;

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_re_a (
    .one  (sr_one_q),
    .two  (sr_two_q),
    .neg  (sr_neg_q),
    .y    (h[15:0]),
    .rows (pp_re_a)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_re_b (
    .one  (si_one_q),
    .two  (si_two_q),
    .neg  (si_neg_q),
    .y    (h[31:16]),
    .rows (pp_re_b)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_im_a (
    .one  (si_one_q),
    .two  (si_two_q),
    .neg  (si_neg_q),
    .y    (h[15:0]),
    .rows (pp_im_a)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_im_b (
    .one  (sr_one_q),
    .two  (sr_two_q),
    .neg  (nsr_neg_q),
    .y    (h[31:16]),
    .rows (pp_im_b)
  );

  // Accumulate the first product and the peer's product in the second slot
  logic [WIDTH-1:0] cs_re_sum_q;
  logic [WIDTH-1:0] cs_re_carry_q;
  logic [WIDTH-1:0] cs_im_sum_q;
  logic [WIDTH-1:0] cs_im_carry_q;
  logic [7:0]       acc_row_q;

  // Give each masked row its own copy of the accumulate select
  for (genvar k = 0; k < 8; k++) begin : g_acc
    (* keep *)
    always_ff @(posedge clk) begin
      acc_row_q[k] <= acc;
    end
  end

  // Constant row: sign extension, last row increments, rounding half
  logic [WIDTH-1:0] const_re;
  logic [WIDTH-1:0] const_im;
  logic [1:0]       last_re;
  logic [1:0]       last_im;

  assign last_re = {sr_neg_q[DIGITS-1] & si_neg_q[DIGITS-1], sr_neg_q[DIGITS-1] ^ si_neg_q[DIGITS-1]};
  assign last_im = {si_neg_q[DIGITS-1] & nsr_neg_q[DIGITS-1], si_neg_q[DIGITS-1] ^ nsr_neg_q[DIGITS-1]};
  assign const_re = BIAS | (WIDTH'(last_re) << (2 * DIGITS - 2)) | (WIDTH'(acc_q) << (FRAC - 1));
  assign const_im = BIAS | (WIDTH'(last_im) << (2 * DIGITS - 2)) | (WIDTH'(acc_q) << (FRAC - 1));

  // Compress to carry-save form
  logic [PART_ROWS-1:0][WIDTH-1:0] rows_re;
  logic [PART_ROWS-1:0][WIDTH-1:0] rows_im;
  logic [WIDTH-1:0]                tree_re_sum;
  logic [WIDTH-1:0]                tree_re_carry;
  logic [WIDTH-1:0]                tree_im_sum;
  logic [WIDTH-1:0]                tree_im_carry;

  assign rows_re = {const_re, peer_re_carry & {WIDTH{acc_row_q[3]}}, peer_re_sum & {WIDTH{acc_row_q[2]}}, cs_re_carry_q & {WIDTH{acc_row_q[1]}}, cs_re_sum_q & {WIDTH{acc_row_q[0]}}, pp_re_b, pp_re_a};
  assign rows_im = {const_im, peer_im_carry & {WIDTH{acc_row_q[7]}}, peer_im_sum & {WIDTH{acc_row_q[6]}}, cs_im_carry_q & {WIDTH{acc_row_q[5]}}, cs_im_sum_q & {WIDTH{acc_row_q[4]}}, pp_im_b, pp_im_a};

  cmac_tree #(.ROWS(PART_ROWS), .WIDTH(WIDTH)) u_tree_re (
    .rows  (rows_re),
    .sum   (tree_re_sum),
    .carry (tree_re_carry)
  );

  cmac_tree #(.ROWS(PART_ROWS), .WIDTH(WIDTH)) u_tree_im (
    .rows  (rows_im),
    .sum   (tree_im_sum),
    .carry (tree_im_carry)
  );

  always_ff @(posedge clk) begin
    cs_re_sum_q <= tree_re_sum;
    cs_re_carry_q <= tree_re_carry;
    cs_im_sum_q <= tree_im_sum;
    cs_im_carry_q <= tree_im_carry;
  end

  // Final add and drop the fraction, t never overflows 20 bits
  logic [WIDTH-1:0] total_re;
  logic [WIDTH-1:0] total_im;

  assign total_re = cs_re_sum_q + cs_re_carry_q;
  assign total_im = cs_im_sum_q + cs_im_carry_q;

  always_ff @(posedge clk) begin
    if (load_q[0])
      t[19:0] <= total_re[WIDTH-1:FRAC];
    if (load_q[1])
      t[39:20] <= total_im[WIDTH-1:FRAC];
  end

endmodule
