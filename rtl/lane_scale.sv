// Pivot scaling final add, shift and saturation

module lane_scale (
  input  logic        clk,
  input  logic        rst,

  input  logic        valid,
  input  logic [4:0]  sh,
  input  logic [2:0]  index,
  input  logic        bank,

  input  logic [36:0] re_sum,
  input  logic [36:0] re_carry,
  input  logic [36:0] im_sum,
  input  logic [36:0] im_carry,

  output logic        w_valid,
  output logic [2:0]  w_index,
  output logic        w_bank,
  output logic [39:0] w
);

  // Follow the product into the adder stage
  logic       add_valid;
  logic [4:0] add_sh;
  logic [2:0] add_index;
  logic       add_bank;

  always_ff @(posedge clk) begin
    if (rst)
      add_valid <= 1'b0;
    else
      add_valid <= valid;
  end

  always_ff @(posedge clk) begin
    add_sh <= sh;
    add_index <= index;
    add_bank <= bank;
  end

  // Add the carry-save pair, rounding half already included
  logic [36:0] total_re;
  logic [36:0] total_im;
  logic [36:0] sum_re_q;
  logic [36:0] sum_im_q;

  cmac_add #(.WIDTH(37)) u_add_re (
    .a   (re_sum),
    .b   (re_carry),
    .sum (total_re)
  );

  cmac_add #(.WIDTH(37)) u_add_im (
    .a   (im_sum),
    .b   (im_carry),
    .sum (total_im)
  );

  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= 1'b0;
    else
      w_valid <= add_valid;
  end

  always_ff @(posedge clk) begin
    sum_re_q <= total_re;
    sum_im_q <= total_im;
    w_index <= add_index;
    w_bank <= add_bank;
  end

  // Give each part its own shift amount, each bit steers a row of muxes
  logic [4:0] shift_re_sh;
  logic [4:0] shift_im_sh;

  (* keep *)
  always_ff @(posedge clk) begin
    shift_re_sh <= add_sh;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    shift_im_sh <= add_sh;
  end

  // Shift right by sh and saturate to 20 bits
  logic [36:0] shifted_re;
  logic [36:0] shifted_im;

  assign shifted_re = $signed(sum_re_q) >>> shift_re_sh;
  assign shifted_im = $signed(sum_im_q) >>> shift_im_sh;

  cmac_sat #(.IN(37), .OUT(20)) u_sat_re (
    .value   (shifted_re),
    .result  (w[19:0]),
    .clamped ()
  );

  cmac_sat #(.IN(37), .OUT(20)) u_sat_im (
    .value   (shifted_im),
    .result  (w[39:20]),
    .clamped ()
  );

endmodule
