// Carry-save adder tree

module cmac_tree #(
  parameter int ROWS  = 19,
  parameter int WIDTH = 38
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int l;
    l = 0;
    while (rows_at(l) > 2) begin
      l++;
    end
    return l;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] level [LEVELS+1];

  assign level[0] = rows;

  // Reduce three rows to two at every level, passing the remainder on
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_at(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = level[l][3*g];
      assign b = level[l][3*g+1];
      assign c = level[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level[l+1][2*g] = a ^ b ^ c;
      assign level[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level[l+1][2*GROUPS+r-3*GROUPS] = level[l][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level[l+1][r] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  assign carry = level[LEVELS][1];

endmodule
