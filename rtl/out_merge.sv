// Output FIFO with vector credits

module out_merge #(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_port,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES*36-1:0]  lane_data,

  output logic                 credit_ok,
  input  logic                 credit_take,

  output logic                 prec_out_valid,
  input  logic                 prec_out_ready,
  output logic [35:0]          prec_out_data
);

  localparam int DEPTH = 32 * LANES;
  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // Lane write
  logic          wr;
  logic [35:0]   wr_data;

  always_comb begin
    wr = 1'b0;
    wr_data = '0;
    for (int n = 0; n < LANES; n++) begin
      wr = wr | lane_valid[n];
      wr_data = wr_data | (lane_data[n*36 +: 36] & {36{lane_valid[n]}});
    end
  end

  // FIFO storage
  logic [35:0]    mem [DEPTH];
  logic [AW-1:0]  wr_ptr;
  logic [AW-1:0]  rd_ptr;
  logic [CW-1:0]  fill;
  logic [CW-1:0]  used;
  logic [CW-1:0]  used_next;
  logic           pop;

  always_ff @(posedge clk) begin
    if (wr)
      mem[wr_ptr] <= wr_data;
  end

  assign pop = (fill != '0) & (!prec_out_valid | prec_out_ready);

  // Count entries held plus entries promised to vectors in flight
  assign used_next = used + (credit_take ? CW'(8) : CW'(0)) - CW'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fill <= '0;
      used <= '0;
      credit_ok <= 1'b0;
    end else begin
      if (wr)
        wr_ptr <= AW'(wr_ptr + 1'b1);
      if (pop)
        rd_ptr <= AW'(rd_ptr + 1'b1);
      fill <= fill + CW'(wr) - CW'(pop);
      used <= used_next;
      credit_ok <= used_next <= CW'(DEPTH - 8);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst_port) begin
      prec_out_valid <= 1'b0;
      prec_out_data <= '0;
    end else if (pop) begin
      prec_out_valid <= 1'b1;
      prec_out_data <= mem[rd_ptr];
    end else if (prec_out_ready) begin
      prec_out_valid <= 1'b0;
    end
  end

  // Check one lane write a cycle, each against a reservation
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_one_writer: assert ((lane_valid & (lane_valid - 1'b1)) == '0);
      a_reserved: assert (!wr || used > fill);
    end
  end

endmodule
