// Carry-save adder tree

module cmac_tree #(
  parameter int ROWS  = 19,
  parameter int WIDTH = 38
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after one level of 3:2 counters or of 4:2 compressors. A
  // 4:2 level reduces a remainder of three rows with one 3:2 counter.
  function automatic int next_rows(input int count, input bit wide);
    if (wide)
      return 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
    return 2 * (count / 3) + count % 3;
  endfunction

  // Pick 4:2 where it is faster, counting two XOR delays for a 3:2
  // level and three for a 4:2 level
  function automatic bit wide_for(input int count);
    int delay [64];
    int narrow_delay;
    int wide_delay;
    for (int n = 0; n <= count; n++) begin
      if (n <= 2) begin
        delay[n] = 0;
      end else begin
        narrow_delay = 2 + delay[next_rows(n, 1'b0)];
        wide_delay = 3 + delay[next_rows(n, 1'b1)];
        delay[n] = (wide_delay < narrow_delay) ? wide_delay : narrow_delay;
      end
    end
    return 3 + delay[next_rows(count, 1'b1)] < 2 + delay[next_rows(count, 1'b0)];
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = next_rows(count, wide_for(count));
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

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam bit WIDE = wide_for(COUNT);
    localparam int SIZE = WIDE ? 4 : 3;
    localparam int GROUPS = COUNT / SIZE;
    localparam int LEFT = COUNT - SIZE * GROUPS;
    localparam int NEXT = rows_at(l + 1);

    // Reduce four rows to two. The inner carry only feeds the next column's
    // second stage, which keeps the sum at three XOR delays.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] partial;
      logic [WIDTH-1:0] majority;

      assign a = level[l][SIZE*g];
      assign b = level[l][SIZE*g+1];
      assign c = level[l][SIZE*g+2];
      assign partial = a ^ b ^ c;
      assign majority = (a & b) | (a & c) | (b & c);

      if (WIDE) begin : g_four
        logic [WIDTH-1:0] d;
        logic [WIDTH-1:0] inner;
        logic [WIDTH-1:0] mixed;
        logic [WIDTH-1:0] outer;

        assign d = level[l][SIZE*g+3];
        assign inner = {majority[WIDTH-2:0], 1'b0};
        assign mixed = d ^ inner;
        assign outer = (mixed & partial) | (~mixed & d);
        assign level[l+1][2*g] = partial ^ mixed;
        assign level[l+1][2*g+1] = {outer[WIDTH-2:0], 1'b0};
      end else begin : g_three
        assign level[l+1][2*g] = partial;
        assign level[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end
    end

    // Remainder of a 4:2 level: three rows through one 3:2 counter
    if (WIDE && LEFT == 3) begin : g_rest
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = level[l][SIZE*GROUPS];
      assign b = level[l][SIZE*GROUPS+1];
      assign c = level[l][SIZE*GROUPS+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level[l+1][2*GROUPS] = a ^ b ^ c;
      assign level[l+1][2*GROUPS+1] = {majority[WIDTH-2:0], 1'b0};
    end else begin : g_pass
      for (genvar r = 0; r < LEFT; r++) begin : g_row
        assign level[l+1][2*GROUPS+r] = level[l][SIZE*GROUPS+r];
      end
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level[l+1][r] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  assign carry = level[LEVELS][1];

endmodule
