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
  localparam int PART_ROWS = 2 * DIGITS + 2;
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

  // Register the digit selects once per multiplier to limit their fanout.
  // Keep stops synthesis from merging the equal copies again.
  logic [DIGITS-1:0] re_a_one_q;
  logic [DIGITS-1:0] re_a_two_q;
  logic [DIGITS-1:0] re_a_neg_q;
  logic [DIGITS-1:0] im_a_one_q;
  logic [DIGITS-1:0] im_a_two_q;
  logic [DIGITS-1:0] im_a_neg_q;
  logic [DIGITS-1:0] re_b_one_q;
  logic [DIGITS-1:0] re_b_two_q;
  logic [DIGITS-1:0] re_b_neg_q;
  logic [DIGITS-1:0] im_b_one_q;
  logic [DIGITS-1:0] im_b_two_q;
  logic [DIGITS-1:0] im_b_neg_q;

  (* keep *)
  always_ff @(posedge clk) begin
    re_a_one_q <= lr_one;
    re_a_two_q <= lr_two;
    re_a_neg_q <= lr_neg;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    im_a_one_q <= lr_one;
    im_a_two_q <= lr_two;
    im_a_neg_q <= lr_neg;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    re_b_one_q <= li_one;
    re_b_two_q <= li_two;
    re_b_neg_q <= li_neg_re;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    im_b_one_q <= li_one;
    im_b_two_q <= li_two;
    im_b_neg_q <= li_neg_im;
  end

  // Control, with one accumulator select per half row and one load enable
  // per result part
  localparam int ACC_COPIES  = 8;
  localparam int LOAD_COPIES = 2;

  logic                   round_q;
  logic [ACC_COPIES-1:0]  use_acc_q;
  logic [LOAD_COPIES-1:0] load_q;

  always_ff @(posedge clk) begin
    round_q <= round;
  end

  for (genvar k = 0; k < ACC_COPIES; k++) begin : g_acc
    (* keep *)
    always_ff @(posedge clk) begin
      use_acc_q[k] <= use_acc;
    end
  end

  for (genvar k = 0; k < LOAD_COPIES; k++) begin : g_load
    (* keep *)
    always_ff @(posedge clk) begin
      load_q[k] <= round_q;
    end
  end

  logic [19:0] op_re_a;
  logic [19:0] op_re_b;
  logic [19:0] op_im_a;
  logic [19:0] op_im_b;

  assign op_re_a = result[19:0];
  assign op_re_b = result[39:20];
  assign op_im_a = result[39:20];
  assign op_im_b = result[19:0];

  // Partial products, real part -Lr*xr -/+ Li*xi, imaginary part -Lr*xi +/- Li*xr
  logic [DIGITS-1:0][WIDTH-1:0]    pp_re_a;
  logic [DIGITS-1:0][WIDTH-1:0]    pp_re_b;
  logic [DIGITS-1:0][WIDTH-1:0]    pp_im_a;
  logic [DIGITS-1:0][WIDTH-1:0]    pp_im_b;

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_re_a (
    .one  (re_a_one_q),
    .two  (re_a_two_q),
    .neg  (re_a_neg_q),
    .y    (op_re_a),
    .rows (pp_re_a)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_re_b (
    .one  (re_b_one_q),
    .two  (re_b_two_q),
    .neg  (re_b_neg_q),
    .y    (op_re_b),
    .rows (pp_re_b)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_im_a (
    .one  (im_a_one_q),
    .two  (im_a_two_q),
    .neg  (im_a_neg_q),
    .y    (op_im_a),
    .rows (pp_im_a)
  );

  cmac_pp #(.DIGITS(DIGITS), .YWIDTH(YWIDTH), .WIDTH(WIDTH)) u_pp_im_b (
    .one  (im_b_one_q),
    .two  (im_b_two_q),
    .neg  (im_b_neg_q),
    .y    (op_im_b),
    .rows (pp_im_b)
  );

  // Pending accumulator or the fed term
  localparam int HALF = WIDTH / 2;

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
  assign pend_re_sum[HALF-1:0] = use_acc_q[0] ? cs_re_sum_q[HALF-1:0] : feed_re[HALF-1:0];
  assign pend_re_sum[WIDTH-1:HALF] = use_acc_q[1] ? cs_re_sum_q[WIDTH-1:HALF] : feed_re[WIDTH-1:HALF];
  assign pend_re_carry[HALF-1:0] = use_acc_q[2] ? cs_re_carry_q[HALF-1:0] : '0;
  assign pend_re_carry[WIDTH-1:HALF] = use_acc_q[3] ? cs_re_carry_q[WIDTH-1:HALF] : '0;
  assign pend_im_sum[HALF-1:0] = use_acc_q[4] ? cs_im_sum_q[HALF-1:0] : feed_im[HALF-1:0];
  assign pend_im_sum[WIDTH-1:HALF] = use_acc_q[5] ? cs_im_sum_q[WIDTH-1:HALF] : feed_im[WIDTH-1:HALF];
  assign pend_im_carry[HALF-1:0] = use_acc_q[6] ? cs_im_carry_q[HALF-1:0] : '0;
  assign pend_im_carry[WIDTH-1:HALF] = use_acc_q[7] ? cs_im_carry_q[WIDTH-1:HALF] : '0;

  // Constant row: sign extension, last row increments, rounding half
  logic [WIDTH-1:0] const_re;
  logic [WIDTH-1:0] const_im;
  logic [1:0]       last_re;
  logic [1:0]       last_im;

  assign last_re = {re_a_neg_q[DIGITS-1] & re_b_neg_q[DIGITS-1], re_a_neg_q[DIGITS-1] ^ re_b_neg_q[DIGITS-1]};
  assign last_im = {im_a_neg_q[DIGITS-1] & im_b_neg_q[DIGITS-1], im_a_neg_q[DIGITS-1] ^ im_b_neg_q[DIGITS-1]};
  assign const_re = BIAS | (WIDTH'(last_re) << (2 * DIGITS - 2)) | (WIDTH'(round_q) << (FRAC - 1));
  assign const_im = BIAS | (WIDTH'(last_im) << (2 * DIGITS - 2)) | (WIDTH'(round_q) << (FRAC - 1));

  // Fold the rows that come straight from flops while the products form
  logic [2:0][WIDTH-1:0] early_re;
  logic [2:0][WIDTH-1:0] early_im;
  logic [WIDTH-1:0]      early_re_sum;
  logic [WIDTH-1:0]      early_re_carry;
  logic [WIDTH-1:0]      early_im_sum;
  logic [WIDTH-1:0]      early_im_carry;

  assign early_re = {const_re, pend_re_carry, pend_re_sum};
  assign early_im = {const_im, pend_im_carry, pend_im_sum};

  cmac_tree #(.ROWS(3), .WIDTH(WIDTH)) u_early_re (
    .rows  (early_re),
    .sum   (early_re_sum),
    .carry (early_re_carry)
  );

  cmac_tree #(.ROWS(3), .WIDTH(WIDTH)) u_early_im (
    .rows  (early_im),
    .sum   (early_im_sum),
    .carry (early_im_carry)
  );

  // Compress to carry-save form
  logic [PART_ROWS-1:0][WIDTH-1:0] rows_re;
  logic [PART_ROWS-1:0][WIDTH-1:0] rows_im;
  logic [WIDTH-1:0]             tree_re_sum;
  logic [WIDTH-1:0]             tree_re_carry;
  logic [WIDTH-1:0]             tree_im_sum;
  logic [WIDTH-1:0]             tree_im_carry;

  assign rows_re = {early_re_carry, early_re_sum, pp_re_b, pp_re_a};
  assign rows_im = {early_im_carry, early_im_sum, pp_im_b, pp_im_a};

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
  logic [19:0] next_re;
  logic [19:0] next_im;

  cmac_addsat #(.WIDTH(WIDTH), .FRAC(FRAC), .OUT(20)) u_add_re (
    .sum    (cs_re_sum_q),
    .carry  (cs_re_carry_q),
    .result (next_re)
  );

  cmac_addsat #(.WIDTH(WIDTH), .FRAC(FRAC), .OUT(20)) u_add_im (
    .sum    (cs_im_sum_q),
    .carry  (cs_im_carry_q),
    .result (next_im)
  );

  always_ff @(posedge clk) begin
    if (load_q[0])
      result[19:0] <= next_re;
    if (load_q[1])
      result[39:20] <= next_im;
  end

endmodule
