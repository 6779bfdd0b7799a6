// Scaled term buffers, two of 8 entries

module lane_wbuf (
  input  logic        clk,

  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [2:0]  wr_index,
  input  logic [39:0] wr_data,

  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [2:0]  rd_index,
  output logic [39:0] rd_data
);

  logic [39:0] entry [2][8];

  always_ff @(posedge clk) begin
    if (wr_en)
      entry[wr_bank][wr_index] <= wr_data;
  end

  // Read into the feed register, passing a word that is written at the same edge
  logic bypass;

  assign bypass = wr_en && wr_bank == rd_bank && wr_index == rd_index;

  always_ff @(posedge clk) begin
    if (rd_en)
      rd_data <= bypass ? wr_data : entry[rd_bank][rd_index];
  end

endmodule
