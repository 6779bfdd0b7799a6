// Channel set ingest

module chan_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  input  logic        chan_in_valid,
  output logic        chan_in_ready,
  input  logic [63:0] chan_in_data,
  input  logic        chan_in_last,

  output logic        buf_valid,
  output logic [7:0]  buf_frame,
  output logic [4:0]  buf_records,
  input  logic        buf_rd_en,
  input  logic [7:0]  buf_rd_addr,
  output logic [63:0] buf_rd_data,
  input  logic        buf_release,

  output logic        cnt_bad,
  output logic [1:0]  full,
  output logic        resync
);

  localparam logic [7:0] MAX_WORDS = 8'd208;
  localparam logic [3:0] LAST_POS  = 4'd12;

  // Input register
  logic        ready_q;
  logic        accept;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_last_q;

  assign accept = chan_in_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data_q <= chan_in_data;
      in_last_q <= chan_in_last;
    end
  end

  // Buffer and set state
  logic       resync_q;
  logic       fill_q;
  logic       read_q;
  logic [1:0] full_q;
  logic [7:0] addr_q;
  logic [3:0] pos_q;
  logic [4:0] records_q;
  logic [7:0] frame_q;
  logic       bad_q;
  logic [7:0] set_frame_q [2];
  logic [4:0] set_records_q [2];

  // Check the word in the input register
  logic word;
  logic header_mismatch;
  logic too_long;
  logic record_end;
  logic set_last;
  logic set_good;
  logic set_bad;

  assign word            = in_valid_q & ~resync_q;
  assign header_mismatch = (pos_q == 4'd0) & (addr_q != 8'd0) & (in_data_q[7:0] != frame_q);
  assign too_long        = addr_q == MAX_WORDS;
  assign record_end      = pos_q == LAST_POS;
  assign set_last        = word & in_last_q;
  assign set_good        = set_last & ~bad_q & record_end;
  assign set_bad         = set_last & ~set_good;

  // Track position within the set
  always_ff @(posedge clk) begin
    if (rst | set_last) begin
      addr_q    <= 8'd0;
      pos_q     <= 4'd0;
      records_q <= 5'd0;
      bad_q     <= 1'b0;
    end else if (word) begin
      addr_q    <= addr_q + 8'd1;
      pos_q     <= record_end ? 4'd0 : pos_q + 4'd1;
      records_q <= records_q + {4'd0, record_end};
      bad_q     <= bad_q | header_mismatch | too_long;
    end
  end

  always_ff @(posedge clk) begin
    if (word & (addr_q == 8'd0)) begin
      frame_q <= in_data_q[7:0];
    end
  end

  // Discard up to the first last word after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_q <= 1'b1;
    end else if (in_valid_q & in_last_q) begin
      resync_q <= 1'b0;
    end
  end

  // Hand full buffers to the engine in fill order
  logic [1:0] full_next;
  logic       fill_next;

  always_comb begin
    full_next = full_q;
    if (buf_release) begin
      full_next[read_q] = 1'b0;
    end
    if (set_good) begin
      full_next[fill_q] = 1'b1;
    end
  end

  assign fill_next = fill_q ^ set_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 2'b00;
      fill_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      full_q <= full_next;
      fill_q <= fill_next;
      read_q <= read_q ^ buf_release;
    end
  end

  always_ff @(posedge clk) begin
    if (set_good) begin
      set_frame_q[fill_q]   <= frame_q;
      set_records_q[fill_q] <= records_q + 5'd1;
    end
  end

  assign buf_valid   = full_q[read_q];
  assign buf_frame   = set_frame_q[read_q];
  assign buf_records = set_records_q[read_q];

  // Lower ready ahead of a last word that would leave both buffers full
  logic ready_next;

  assign ready_next = ~full_next[fill_next] & ~(accept & chan_in_last & full_next[~fill_next]);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign chan_in_ready = ready_q;

  // Ping-pong buffers
  logic [63:0] ram_rdata [2];
  logic        rdata_sel_q;

  for (genvar k = 0; k < 2; k++) begin : g_ram
    logic       we;
    logic       ce;
    logic [7:0] addr;

    assign we   = word & (fill_q == k);
    assign ce   = we | (buf_rd_en & (read_q == k));
    assign addr = full_q[k] ? buf_rd_addr : addr_q;

    ram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (in_data_q),
      .rdata (ram_rdata[k])
    );
  end

  always_ff @(posedge clk) begin
    if (buf_rd_en) begin
      rdata_sel_q <= read_q;
    end
  end

  assign buf_rd_data = ram_rdata[rdata_sel_q];

  // Status
  logic cnt_bad_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_bad_q <= 1'b0;
    end else begin
      cnt_bad_q <= set_bad;
    end
  end

  assign cnt_bad = cnt_bad_q;
  assign full    = full_q;
  assign resync  = resync_q;

endmodule
