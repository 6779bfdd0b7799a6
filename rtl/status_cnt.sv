// Status counters and command edge detector

module status_cnt #(
  parameter int COUNTERS = 9
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   axi_rst,
  input  logic                   cmd_toggle,
  input  logic [COUNTERS-1:0]    event_in,
  output logic [COUNTERS*16-1:0] count
);

  // Detect the command toggle
  // While either domain is in reset the edge register follows the toggle,
  // so a reset on one side neither repeats nor invents a command.
  logic edge_q;
  logic clear_q;

  always_ff @(posedge clk) begin
    edge_q <= cmd_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst | axi_rst) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= cmd_toggle ^ edge_q;
    end
  end

  // Register the event pulses
  logic [COUNTERS-1:0] event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  // Saturating counters
  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    logic [15:0] count_q;

    always_ff @(posedge clk) begin
      if (rst | clear_q) begin
        count_q <= 16'd0;
      end else if (event_q[c] & ~(&count_q)) begin
        count_q <= count_q + 16'd1;
      end
    end

    assign count[c*16 +: 16] = count_q;
  end

endmodule
