// Engine rounding shifter

module fact_shift (
  input  logic [48:0] value,
  input  logic [4:0]  amount,
  output logic [35:0] result
);

  // Arithmetic right shift in five binary steps. The rounding half was added
  // at the start of the sum, so the shift alone completes the rounding.
  logic [5:0][48:0] stage;

  assign stage[0] = value;

  for (genvar s = 0; s < 5; s++) begin : g_step
    assign stage[s+1] = amount[s] ? 49'($signed(stage[s]) >>> (1 << s)) : stage[s];
  end

  assign result = stage[5][35:0];

endmodule
