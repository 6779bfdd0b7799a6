// Reset synchronizer

module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_port,
  output logic rst_logic
);

  // Stages have no asynchronous clear and stay out of the scan chains, so
  // both assertion and release of the reset are synchronized.
  logic [3:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[2:0], ~rst_n_in};
  end

  assign rst_port  = stage_q[2] | stage_q[3];
  assign rst_logic = stage_q[3];

endmodule
