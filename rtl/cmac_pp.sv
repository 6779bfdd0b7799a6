// Booth partial product rows

module cmac_pp #(
  parameter int DIGITS = 8,
  parameter int YWIDTH = 20,
  parameter int WIDTH  = 38
) (
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  input  logic [DIGITS-1:0]             neg,
  input  logic [YWIDTH-1:0]             y,
  output logic [DIGITS-1:0][WIDTH-1:0]  rows
);

  logic [YWIDTH:0] single;
  logic [YWIDTH:0] double;

  assign single = {y[YWIDTH-1], y};
  assign double = {y, 1'b0};

  // Row k carries d_k * y at weight 4**k. Its sign bit is inverted and the
  // matching -2**(YWIDTH + 2k) goes into the caller's constant row. The
  // +1 of a negative row k sits in the empty columns of row k + 1, and the
  // caller adds the last one.
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [YWIDTH:0] bits;
    logic [YWIDTH:0] body;

    assign bits = (({(YWIDTH+1){one[k]}} & single) | ({(YWIDTH+1){two[k]}} & double)) ^ {(YWIDTH+1){neg[k]}};
    assign body = {!bits[YWIDTH], bits[YWIDTH-1:0]};

    if (k == 0) begin : g_first
      assign rows[k] = WIDTH'(body);
    end else begin : g_next
      assign rows[k] = (WIDTH'(body) << (2 * k)) | (WIDTH'(neg[k-1]) << (2 * k - 2));
    end
  end

endmodule
