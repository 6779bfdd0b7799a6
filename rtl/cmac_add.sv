// Kogge-Stone adder

module cmac_add #(
  parameter int WIDTH = 38
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Keep the group generate terms as nets. A mapper that sees slack
  // otherwise folds the prefix tree back into a ripple chain.
  (* keep *) logic [WIDTH-1:0] gen [LEVELS+1];
  logic [WIDTH-1:0]            prop [LEVELS+1];

  assign gen[0] = a & b;
  assign prop[0] = a ^ b;

  // Merge group terms at spans of 1, 2, 4 and so on
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i >= SPAN) begin : g_merge
        assign gen[l+1][i] = gen[l][i] | (prop[l][i] & gen[l][i-SPAN]);
        assign prop[l+1][i] = prop[l][i] & prop[l][i-SPAN];
      end else begin : g_pass
        assign gen[l+1][i] = gen[l][i];
        assign prop[l+1][i] = prop[l][i];
      end
    end
  end

  // Carry into bit i is the group generate of bits i-1..0
  assign sum = prop[0] ^ {gen[LEVELS][WIDTH-2:0], 1'b0};

endmodule
