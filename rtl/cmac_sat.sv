// Signed saturation

module cmac_sat #(
  parameter int IN  = 25,
  parameter int OUT = 20
) (
  input  logic [IN-1:0]  value,
  output logic [OUT-1:0] result,
  output logic           clamped
);

  // Out of range when the bits above the result's sign differ from it
  assign clamped = !((&value[IN-1:OUT-1]) | !(|value[IN-1:OUT-1]));
  assign result = clamped ? {value[IN-1], {(OUT-1){!value[IN-1]}}} : value[OUT-1:0];

endmodule
