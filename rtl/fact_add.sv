// Engine prefix adder

module fact_add #(
  parameter int W = 32
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         cin,
  output logic [W-1:0] sum,
  output logic         cout
);

  localparam int LEVELS = $clog2(W);

  // Bit propagate and generate, carry in folded into bit 0
  logic [W-1:0] prop;
  logic [W-1:0] gen;

  assign prop = a ^ b;
  assign gen  = (a & b) | W'(prop[0] & cin);

  // Kogge-Stone prefix, one span doubling a level
  logic [LEVELS:0][W-1:0] grp_g;
  logic [LEVELS:0][W-1:0] grp_p;

  assign grp_g[0] = gen;
  assign grp_p[0] = prop;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam logic [W-1:0] LOW = W'((64'd1 << (1 << l)) - 64'd1);

    assign grp_g[l+1] = grp_g[l] | (grp_p[l] & (grp_g[l] << (1 << l)));
    assign grp_p[l+1] = grp_p[l] & ((grp_p[l] << (1 << l)) | LOW);
  end

  // Sum from the carry into each bit
  assign sum  = prop ^ {grp_g[LEVELS][W-2:0], cin};
  assign cout = grp_g[LEVELS][W-1];

endmodule
