// Booth partial product rows

module fact_booth (
  input  logic [31:0]       x,
  input  logic [16:0]       y,
  input  logic              negate,
  output logic [9:0][48:0]  rows
);

  // Rows use the inverted-sign form. The constant row carries the sign
  // corrections, and the +1 of a negative digit k sits in the free low bits
  // of row k + 1 (the last one in the constant row). Negating the product
  // only flips the digit signs.
  localparam logic [48:0] SIGN_FIX = 49'h0aaab00000000;

  logic [18:0] ext;

  assign ext = {y[16], y, 1'b0};

  logic [8:0] one;
  logic [8:0] two;
  logic [8:0] sgn;

  for (genvar k = 0; k < 9; k++) begin : g_digit
    assign one[k] = ext[2*k+1] ^ ext[2*k];
    assign two[k] = (ext[2*k+2] & ~ext[2*k+1] & ~ext[2*k]) | (~ext[2*k+2] & ext[2*k+1] & ext[2*k]);
    assign sgn[k] = ext[2*k+2] ^ negate;
  end

  logic [33:0] xe;

  assign xe = {x[31], x, 1'b0};

  for (genvar k = 0; k < 9; k++) begin : g_row
    logic [32:0] pp;

    for (genvar i = 0; i < 33; i++) begin : g_bit
      assign pp[i] = ((one[k] & xe[i+1]) | (two[k] & xe[i])) ^ sgn[k];
    end

    if (k == 0) begin : g_first
      assign rows[k] = 49'({~pp[32], pp[31:0]});
    end else begin : g_next
      assign rows[k] = 49'({~pp[32], pp[31:0], 1'b0, sgn[k-1]}) << (2*k - 2);
    end
  end

  always_comb begin
    rows[9] = SIGN_FIX;
    rows[9][16] = sgn[8];
  end

endmodule
