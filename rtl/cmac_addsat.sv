// Carry-save final add with fraction drop and saturation

module cmac_addsat #(
  parameter int WIDTH = 38,
  parameter int FRAC  = 13,
  parameter int OUT   = 20
) (
  input  logic [WIDTH-1:0] sum,
  input  logic [WIDTH-1:0] carry,
  output logic [OUT-1:0]   result
);

  localparam int LOW = FRAC + OUT - 1;

  logic [WIDTH-1:0] total;

  cmac_add #(.WIDTH(WIDTH)) u_add (
    .a   (sum),
    .b   (carry),
    .sum (total)
  );

  // Check that bits LOW and up are all ones or all zeros without waiting
  // for the carries. Above bit LOW each bit must equal what an all-ones
  // (or all-zeros) run below it would give, so only total[LOW] needs the
  // carry chain.
  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] both;
  logic [WIDTH-1:0] either;
  logic [WIDTH-1:LOW+1] ones_ok;
  logic [WIDTH-1:LOW+1] zeros_ok;

  assign half = sum ^ carry;
  assign both = sum & carry;
  assign either = sum | carry;

  for (genvar i = LOW + 1; i < WIDTH; i++) begin : g_check
    assign ones_ok[i] = half[i] ^ both[i-1];
    assign zeros_ok[i] = !(half[i] ^ either[i-1]);
  end

  logic ones_run;
  logic zeros_run;
  logic clamped;
  logic sign;

  assign ones_run = &ones_ok;
  assign zeros_run = &zeros_ok;
  assign clamped = !(total[LOW] ? ones_run : zeros_run);
  assign sign = total[WIDTH-1];

  assign result = clamped ? {sign, {(OUT-1){!sign}}} : total[LOW:FRAC];

endmodule
