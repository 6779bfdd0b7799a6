// Shared complex MAC for the band term and the pivot scaling

module cmac_scale (
  input  logic        clk,

  input  logic        scale,
  input  logic [23:0] sym,
  input  logic        mask,
  input  logic [15:0] m,
  input  logic [4:0]  sh,

  input  logic [31:0] h,
  input  logic [39:0] z,

  output logic [36:0] re_sum,
  output logic [36:0] re_carry,
  output logic [36:0] im_sum,
  output logic [36:0] im_carry
);

  localparam int WIDTH    = 37;
  localparam int A_YWIDTH = 20;
  localparam int A_DIGITS = 9;
  localparam int B_YWIDTH = 16;
  localparam int B_DIGITS = 6;
  localparam int PART_ROWS = A_DIGITS + B_DIGITS + 1;

  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < A_DIGITS; k++) begin
      total = total - (WIDTH'(1) << (A_YWIDTH + 2 * k));
    end
    for (int k = 0; k < B_DIGITS; k++) begin
      total = total - (WIDTH'(1) << (B_YWIDTH + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] BIAS = bias();

  // Select the Booth operand: symbol for the band term, mantissa for scaling
  logic [17:0] a_re_value;
  logic [17:0] a_im_value;

  assign a_re_value = scale ? {2'b00, m} : {{6{sym[11]}}, sym[11:0]};
  assign a_im_value = scale ? {2'b00, m} : {{6{sym[23]}}, sym[23:12]};

  logic [A_DIGITS-1:0] are_one;
  logic [A_DIGITS-1:0] are_two;
  logic [A_DIGITS-1:0] are_neg;
  logic [A_DIGITS-1:0] aim_one;
  logic [A_DIGITS-1:0] aim_two;
  logic [A_DIGITS-1:0] aim_neg;
  logic [B_DIGITS-1:0] bre_one;
  logic [B_DIGITS-1:0] bre_two;
  logic [B_DIGITS-1:0] bre_neg;
  logic [B_DIGITS-1:0] bim_one;
  logic [B_DIGITS-1:0] bim_two;
  logic [B_DIGITS-1:0] bim_neg;

  cmac_booth #(.WIDTH(18)) u_enc_are (
    .value  (a_re_value),
    .negate (1'b0),
    .mask   (mask && !scale),
    .one    (are_one),
    .two    (are_two),
    .neg    (are_neg)
  );

  cmac_booth #(.WIDTH(18)) u_enc_aim (
    .value  (a_im_value),
    .negate (1'b0),
    .mask   (mask && !scale),
    .one    (aim_one),
    .two    (aim_two),
    .neg    (aim_neg)
  );

  cmac_booth #(.WIDTH(12)) u_enc_bre (
    .value  (sym[23:12]),
    .negate (1'b0),
    .mask   (mask || scale),
    .one    (bre_one),
    .two    (bre_two),
    .neg    (bre_neg)
  );

  cmac_booth #(.WIDTH(12)) u_enc_bim (
    .value  (sym[11:0]),
    .negate (1'b1),
    .mask   (mask || scale),
    .one    (bim_one),
    .two    (bim_two),
    .neg    (bim_neg)
  );

  // Precompute the constant rows with the scaling's rounding half
  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] const_re;
  logic [WIDTH-1:0] const_im;

  assign half = (scale && sh != 5'd0) ? (WIDTH'(1) << (sh - 5'd1)) : '0;
  assign const_re = BIAS + (WIDTH'(are_neg[A_DIGITS-1]) << (2 * A_DIGITS - 2)) + (WIDTH'(bre_neg[B_DIGITS-1]) << (2 * B_DIGITS - 2)) + half;
  assign const_im = BIAS + (WIDTH'(aim_neg[A_DIGITS-1]) << (2 * A_DIGITS - 2)) + (WIDTH'(bim_neg[B_DIGITS-1]) << (2 * B_DIGITS - 2)) + half;

  logic [A_DIGITS-1:0] are_one_q;
  logic [A_DIGITS-1:0] are_two_q;
  logic [A_DIGITS-1:0] are_neg_q;
  logic [A_DIGITS-1:0] aim_one_q;
  logic [A_DIGITS-1:0] aim_two_q;
  logic [A_DIGITS-1:0] aim_neg_q;
  logic [B_DIGITS-1:0] bre_one_q;
  logic [B_DIGITS-1:0] bre_two_q;
  logic [B_DIGITS-1:0] bre_neg_q;
  logic [B_DIGITS-1:0] bim_one_q;
  logic [B_DIGITS-1:0] bim_two_q;
  logic [B_DIGITS-1:0] bim_neg_q;
  logic [WIDTH-1:0]    const_re_q;
  logic [WIDTH-1:0]    const_im_q;
  logic                scale_re_q;
  logic                scale_im_q;

  always_ff @(posedge clk) begin
    are_one_q <= are_one;
    are_two_q <= are_two;
    are_neg_q <= are_neg;
    aim_one_q <= aim_one;
    aim_two_q <= aim_two;
    aim_neg_q <= aim_neg;
    bre_one_q <= bre_one;
    bre_two_q <= bre_two;
    bre_neg_q <= bre_neg;
    bim_one_q <= bim_one;
    bim_two_q <= bim_two;
    bim_neg_q <= bim_neg;
    const_re_q <= const_re;
    const_im_q <= const_im;
  end

  // Give each multiplicand mux its own select
  (* keep *)
  always_ff @(posedge clk) begin
    scale_re_q <= scale;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    scale_im_q <= scale;
  end

  // Multiplicands: z for scaling, the channel term otherwise
  logic [19:0] y_re;
  logic [19:0] y_im;

  assign y_re = scale_re_q ? z[19:0] : {{4{h[15]}}, h[15:0]};
  assign y_im = scale_im_q ? z[39:20] : {{4{h[15]}}, h[15:0]};

  logic [A_DIGITS-1:0][WIDTH-1:0] pp_re_a;
  logic [A_DIGITS-1:0][WIDTH-1:0] pp_im_a;
  logic [B_DIGITS-1:0][WIDTH-1:0] pp_re_b;
  logic [B_DIGITS-1:0][WIDTH-1:0] pp_im_b;

  cmac_pp #(.DIGITS(A_DIGITS), .YWIDTH(A_YWIDTH), .WIDTH(WIDTH)) u_pp_re_a (
    .one  (are_one_q),
    .two  (are_two_q),
    .neg  (are_neg_q),
    .y    (y_re),
    .rows (pp_re_a)
  );

  cmac_pp #(.DIGITS(A_DIGITS), .YWIDTH(A_YWIDTH), .WIDTH(WIDTH)) u_pp_im_a (
    .one  (aim_one_q),
    .two  (aim_two_q),
    .neg  (aim_neg_q),
    .y    (y_im),
    .rows (pp_im_a)
  );

  cmac_pp #(.DIGITS(B_DIGITS), .YWIDTH(B_YWIDTH), .WIDTH(WIDTH)) u_pp_re_b (
    .one  (bre_one_q),
    .two  (bre_two_q),
    .neg  (bre_neg_q),
    .y    (h[31:16]),
    .rows (pp_re_b)
  );

  cmac_pp #(.DIGITS(B_DIGITS), .YWIDTH(B_YWIDTH), .WIDTH(WIDTH)) u_pp_im_b (
    .one  (bim_one_q),
    .two  (bim_two_q),
    .neg  (bim_neg_q),
    .y    (h[31:16]),
    .rows (pp_im_b)
  );

  // Compress to carry-save form
  logic [PART_ROWS-1:0][WIDTH-1:0] rows_re;
  logic [PART_ROWS-1:0][WIDTH-1:0] rows_im;
  logic [WIDTH-1:0]                tree_re_sum;
  logic [WIDTH-1:0]                tree_re_carry;
  logic [WIDTH-1:0]                tree_im_sum;
  logic [WIDTH-1:0]                tree_im_carry;

  assign rows_re = {const_re_q, pp_re_b, pp_re_a};
  assign rows_im = {const_im_q, pp_im_b, pp_im_a};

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
    re_sum <= tree_re_sum;
    re_carry <= tree_re_carry;
    im_sum <= tree_im_sum;
    im_carry <= tree_im_carry;
  end

endmodule
