// Recursive complex MAC for forward and back substitution

module cmac_loop #(
  parameter bit CONJ = 1'b0
) (
  input  logic        clk,

  input  logic [31:0] coef,
  input  logic        mask,
  input  logic        round,
  input  logic        use_acc,

  input  logic [39:0] feed,
  output logic [39:0] result
);

  localparam int WIDTH  = 38;
  localparam int YWIDTH = 20;
  localparam int DIGITS = 8;
  localparam int PART_ROWS = 2 * DIGITS + 3;
  localparam int FRAC   = 13;

  // Sign-extension constant of the two products of one output part
  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (YWIDTH + 2 * k + 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] BIAS = bias();

  // Encode the coefficient one cycle ahead
  logic [DIGITS-1:0] lr_one;
  logic [DIGITS-1:0] lr_two;
  logic [DIGITS-1:0] lr_neg;
  logic [DIGITS-1:0] li_one;
  logic [DIGITS-1:0] li_two;
  logic [DIGITS-1:0] li_neg_re;
  logic [DIGITS-1:0] li_neg_im;
  logic [DIGITS-1:0] unused_one;
  logic [DIGITS-1:0] unused_two;

  cmac_booth #(.WIDTH(16)) u_enc_lr (
    .value  (coef[15:0]),
    .negate (1'b1),
    .mask   (mask),
    .one    (lr_one),
    .two    (lr_two),
    .neg    (lr_neg)
  );

  cmac_booth #(.WIDTH(16)) u_enc_li_re (
    .value  (coef[31:16]),
    .negate (CONJ),
    .mask   (mask),
    .one    (li_one),
    .two    (li_two),
    .neg    (li_neg_re)
  );

  cmac_booth #(.WIDTH(16)) u_enc_li_im (
    .value  (coef[31:16]),
    .negate (!CONJ),
    .mask   (mask),
    .one    (unused_one),
    .two    (unused_two),
    .neg    (li_neg_im)
  );

  logic [DIGITS-1:0] a_one_q;
  logic [DIGITS-1:0] a_two_q;
  logic [DIGITS-1:0] a_neg_q;
  logic [DIGITS-1:0] b_one_q;
  logic [DIGITS-1:0] b_two_q;
  logic [DIGITS-1:0] b_neg_re_q;
  logic [DIGITS-1:0] b_neg_im_q;
  logic              round_q;
  logic              use_acc_q;
  logic              load_q;

  always_ff @(posedge clk) begin
    a_one_q <= lr_one;
    a_two_q <= lr_two;
    a_neg_q <= lr_neg;
    b_one_q <= li_one;
    b_two_q <= li_two;
    b_neg_re_q <= li_neg_re;
    b_neg_im_q <= li_neg_im;
    round_q <= round;
    use_acc_q <= use_acc;
    load_q <= round_q;
  end

  // Partial products, real part -Lr*xr -/+ Li*xi, imaginary part -Lr*xi +/- Li*xr
  logic [19:0]                     op_re;
  logic [19:0]                     op_im;
  logic [DIGITS-1:0][WIDTH-1:0]    pp_re_a;
  logic [DIGITS-1:0][WIDTH-1:0]    pp_re_b;
  logic [DIGITS-1:0][WIDTH-1:0]    pp_im_a;
  logic [DIGITS-1:0][WIDTH-1:0]    pp_im_b;

  assign op_re = result[19:0];
  assign op_im = result[39:20];

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_re_a (
    .one  (a_one_q),
    .two  (a_two_q),
    .neg  (a_neg_q),
    .y    (op_re),
    .rows (pp_re_a)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_re_b (
    .one  (b_one_q),
    .two  (b_two_q),
    .neg  (b_neg_re_q),
    .y    (op_im),
    .rows (pp_re_b)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_im_a (
    .one  (a_one_q),
    .two  (a_two_q),
    .neg  (a_neg_q),
    .y    (op_im),
    .rows (pp_im_a)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_im_b (
    .one  (b_one_q),
    .two  (b_two_q),
    .neg  (b_neg_im_q),
    .y    (op_re),
    .rows (pp_im_b)
  );

  // Pending accumulator or the fed term
  logic [WIDTH-1:0] cs_re_sum_q;
  logic [WIDTH-1:0] cs_re_carry_q;
  logic [WIDTH-1:0] cs_im_sum_q;
  logic [WIDTH-1:0] cs_im_carry_q;
  logic [WIDTH-1:0] feed_re;
  logic [WIDTH-1:0] feed_im;
  logic [WIDTH-1:0] pend_re_sum;
  logic [WIDTH-1:0] pend_re_carry;
  logic [WIDTH-1:0] pend_im_sum;
  logic [WIDTH-1:0] pend_im_carry;

  assign feed_re = {{(WIDTH-YWIDTH-FRAC){feed[19]}}, feed[19:0], {FRAC{1'b0}}};
  assign feed_im = {{(WIDTH-YWIDTH-FRAC){feed[39]}}, feed[39:20], {FRAC{1'b0}}};
  assign pend_re_sum = use_acc_q ? cs_re_sum_q : feed_re;
  assign pend_re_carry = use_acc_q ? cs_re_carry_q : '0;
  assign pend_im_sum = use_acc_q ? cs_im_sum_q : feed_im;
  assign pend_im_carry = use_acc_q ? cs_im_carry_q : '0;

  // Constant row: sign extension, last row increments, rounding half
  logic [WIDTH-1:0] const_re;
  logic [WIDTH-1:0] const_im;
  logic [1:0]       last_re;
  logic [1:0]       last_im;

  assign last_re = {a_neg_q[DIGITS-1] & b_neg_re_q[DIGITS-1], a_neg_q[DIGITS-1] ^ b_neg_re_q[DIGITS-1]};
  assign last_im = {a_neg_q[DIGITS-1] & b_neg_im_q[DIGITS-1], a_neg_q[DIGITS-1] ^ b_neg_im_q[DIGITS-1]};
  assign const_re = BIAS | (WIDTH'(last_re) << (2 * DIGITS - 2)) | (WIDTH'(round_q) << (FRAC - 1));
  assign const_im = BIAS | (WIDTH'(last_im) << (2 * DIGITS - 2)) | (WIDTH'(round_q) << (FRAC - 1));

  // Compress to carry-save form
  logic [PART_ROWS-1:0][WIDTH-1:0] rows_re;
  logic [PART_ROWS-1:0][WIDTH-1:0] rows_im;
  logic [WIDTH-1:0]             tree_re_sum;
  logic [WIDTH-1:0]             tree_re_carry;
  logic [WIDTH-1:0]             tree_im_sum;
  logic [WIDTH-1:0]             tree_im_carry;

  assign rows_re = {const_re, pend_re_carry, pend_re_sum, pp_re_b, pp_re_a};
  assign rows_im = {const_im, pend_im_carry, pend_im_sum, pp_im_b, pp_im_a};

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

  // Final add, drop the fraction, saturate to 20 bits
  logic [WIDTH-1:0]       total_re;
  logic [WIDTH-1:0]       total_im;
  logic [WIDTH-FRAC-1:0]  whole_re;
  logic [WIDTH-FRAC-1:0]  whole_im;
  logic [19:0]            next_re;
  logic [19:0]            next_im;

  assign total_re = cs_re_sum_q + cs_re_carry_q;
  assign total_im = cs_im_sum_q + cs_im_carry_q;
  assign whole_re = total_re[WIDTH-1:FRAC];
  assign whole_im = total_im[WIDTH-1:FRAC];

  cmac_sat #(.IN(WIDTH-FRAC), .OUT(20)) u_sat_re (
    .value  (whole_re),
    .result (next_re),
    .clamped()
  );

  cmac_sat #(.IN(WIDTH-FRAC), .OUT(20)) u_sat_im (
    .value  (whole_im),
    .result (next_im),
    .clamped()
  );

  always_ff @(posedge clk) begin
    if (load_q)
      result <= {next_im, next_re};
  end

endmodule
