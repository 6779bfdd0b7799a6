// Radix-4 Booth digit encoder

module cmac_booth #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  input  logic               negate,
  input  logic               mask,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two,
  output logic [WIDTH/2-1:0] neg
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] bits;

  assign bits = {value, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic hi;
    logic mid;
    logic lo;
    logic sel_one;
    logic sel_two;

    assign hi = bits[2*k+2];
    assign mid = bits[2*k+1];
    assign lo = bits[2*k];

    // Select the magnitude, zero for 000 and 111
    assign sel_one = mid ^ lo;
    assign sel_two = (hi & !mid & !lo) | (!hi & mid & lo);

    // Keep the sign low on a zero digit so that its row stays empty
    assign one[k] = !mask & sel_one;
    assign two[k] = !mask & sel_two;
    assign neg[k] = !mask & (sel_one | sel_two) & (hi ^ negate);
  end

endmodule
