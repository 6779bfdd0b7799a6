// Engine multiply-accumulate

module fact_mac (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [16:0] y,
  input  logic        negate,
  input  logic        prod_en,
  input  logic        acc_en,
  input  logic        acc_start,
  input  logic [48:0] acc_init,
  output logic [48:0] acc
);

  // Booth rows and carry-save tree
  logic [9:0][48:0] rows;
  logic [48:0]      tree_sum;
  logic [48:0]      tree_carry;

  fact_booth u_booth (
    .x      (x),
    .y      (y),
    .negate (negate),
    .rows   (rows)
  );

  fact_csa_tree #(.W(49)) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Carry-save product register
  logic [48:0] prod_sum;
  logic [48:0] prod_carry;

  always_ff @(posedge clk) begin
    if (prod_en) begin
      prod_sum   <= tree_sum;
      prod_carry <= tree_carry;
    end
  end

  // Fold in the running sum or the start value, then add
  logic [48:0] base;
  logic [48:0] fold_sum;
  logic [48:0] fold_carry;
  logic [48:0] total;
  logic        unused_cout;

  assign base       = acc_start ? acc_init : acc;
  assign fold_sum   = prod_sum ^ prod_carry ^ base;
  assign fold_carry = ((prod_sum & prod_carry) | (prod_sum & base) | (prod_carry & base)) << 1;

  fact_add #(.W(49)) u_add (
    .a    (fold_sum),
    .b    (fold_carry),
    .cin  (1'b0),
    .sum  (total),
    .cout (unused_cout)
  );

  always_ff @(posedge clk) begin
    if (acc_en) begin
      acc <= total;
    end
  end

endmodule
