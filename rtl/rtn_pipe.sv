// Return-link pass-through

module rtn_pipe (
  input  logic         clk,
  input  logic [319:0] rtn_in,
  output logic [319:0] rtn_out
);

  logic [319:0] stn1_q;
  logic [319:0] stn2_q;

  always_ff @(posedge clk) begin
    stn1_q <= rtn_in;
    stn2_q <= stn1_q;
  end

  assign rtn_out = stn2_q;

endmodule
