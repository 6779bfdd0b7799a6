// Pivot floor and reciprocal

module fact_recip (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        start,
  input  logic [35:0] pivot,
  output logic        clamp,
  output logic        done,
  output logic [15:0] mant,
  output logic [4:0]  lead_zeros
);

  // Raise a small or negative pivot to the floor
  logic        low;
  logic [28:0] floored;

  assign low     = pivot[35] | (pivot[34:12] == '0);
  assign floored = low ? 29'd4096 : pivot[28:0];

  // Phase control: count leading zeros, normalize, 17 quotient bits
  logic       lz_v;
  logic       norm_v;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lz_v   <= 1'b0;
      norm_v <= 1'b0;
      count  <= '0;
      done   <= 1'b0;
      clamp  <= 1'b0;
    end else begin
      lz_v   <= start;
      norm_v <= lz_v;
      clamp  <= start & low;
      if (norm_v) begin
        count <= 5'd17;
      end else if (count != '0) begin
        count <= count - 5'd1;
      end
      if (start) begin
        done <= 1'b0;
      end else if (count == 5'd1) begin
        done <= 1'b1;
      end
    end
  end

  // Leading zeros of the floored pivot, 0 to 16
  logic [28:0] divisor;
  logic [4:0]  zeros;

  always_comb begin
    zeros = 5'd16;
    for (int i = 12; i < 29; i++) begin
      if (divisor[i]) begin
        zeros = 5'(28 - i);
      end
    end
  end

  // Restoring division of 2**44 by the normalized pivot
  logic [29:0] remain;
  logic [16:0] quot;
  logic [29:0] diff;
  logic        fits;

  fact_add #(.W(30)) u_sub (
    .a    (remain),
    .b    (~{1'b0, divisor}),
    .cin  (1'b1),
    .sum  (diff),
    .cout (fits)
  );

  always_ff @(posedge gclk) begin
    if (start) begin
      divisor <= floored;
    end else if (norm_v) begin
      divisor <= divisor << lead_zeros;
    end
    if (lz_v) begin
      lead_zeros <= zeros;
    end
    if (norm_v) begin
      remain <= 30'd1 << 28;
      quot   <= '0;
    end else if (count != '0) begin
      quot   <= {quot[15:0], fits};
      remain <= fits ? {diff[28:0], 1'b0} : {remain[28:0], 1'b0};
    end
  end

  // Limit the quotient of a power-of-two pivot
  assign mant = quot[16] ? 16'hFFFF : quot[15:0];

endmodule
