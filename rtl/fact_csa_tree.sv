// Carry-save tree, 10 rows to 2

module fact_csa_tree #(
  parameter int W = 49
) (
  input  logic [9:0][W-1:0] rows,
  output logic [W-1:0]      sum,
  output logic [W-1:0]      carry
);

  function automatic logic [W-1:0] maj(logic [W-1:0] a, logic [W-1:0] b, logic [W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Reduce 10 to 7
  logic [6:0][W-1:0] lvl1;

  for (genvar g = 0; g < 3; g++) begin : g_lvl1
    assign lvl1[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign lvl1[2*g+1] = maj(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end
  assign lvl1[6] = rows[9];

  // Reduce 7 to 5
  logic [4:0][W-1:0] lvl2;

  for (genvar g = 0; g < 2; g++) begin : g_lvl2
    assign lvl2[2*g]   = lvl1[3*g] ^ lvl1[3*g+1] ^ lvl1[3*g+2];
    assign lvl2[2*g+1] = maj(lvl1[3*g], lvl1[3*g+1], lvl1[3*g+2]);
  end
  assign lvl2[4] = lvl1[6];

  // Reduce 5 to 4, then 4 to 3
  logic [3:0][W-1:0] lvl3;
  logic [2:0][W-1:0] lvl4;

  assign lvl3[0] = lvl2[0] ^ lvl2[1] ^ lvl2[2];
  assign lvl3[1] = maj(lvl2[0], lvl2[1], lvl2[2]);
  assign lvl3[2] = lvl2[3];
  assign lvl3[3] = lvl2[4];

  assign lvl4[0] = lvl3[0] ^ lvl3[1] ^ lvl3[2];
  assign lvl4[1] = maj(lvl3[0], lvl3[1], lvl3[2]);
  assign lvl4[2] = lvl3[3];

  // Reduce 3 to 2
  assign sum   = lvl4[0] ^ lvl4[1] ^ lvl4[2];
  assign carry = maj(lvl4[0], lvl4[1], lvl4[2]);

endmodule
