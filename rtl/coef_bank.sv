// Coefficient banks and set states

module coef_bank #(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [7:0]           wr_en,
  input  logic [6:0]           wr_addr,
  input  logic [63:0]          wr_data,

  output logic [7:0]           frame_count,
  output logic                 set_free,
  output logic                 free_set,
  input  logic                 set_begin,
  input  logic [7:0]           set_frame,
  input  logic                 set_end,
  input  logic [15:0]          set_groups,

  input  logic                 use_sof,
  output logic                 use_set,
  output logic                 use_valid,
  output logic [15:0]          use_groups,
  input  logic                 take_frame_start,
  input  logic                 drop_frame_start,

  input  logic [LANES-1:0]     lane_begin,
  input  logic [LANES-1:0]     lane_begin_set,
  input  logic [LANES-1:0]     lane_end,
  input  logic [LANES-1:0]     lane_end_set,

  input  logic [LANES*4-1:0]   rd_en,
  input  logic [LANES*4-1:0]   rd_set,
  input  logic [LANES*28-1:0]  rd_addr,
  output logic [63:0]          rd_data_c1,
  output logic [63:0]          rd_data_c2,
  output logic [63:0]          rd_data_lf,
  output logic [63:0]          rd_data_lb,

  output logic                 cnt_late,
  output logic                 cnt_done,
  output logic [1:0]           set_state_a,
  output logic [1:0]           set_state_b
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] ACTIVE  = 2'd3;

  // A vector taken just before a swap reaches lane_begin a few cycles later,
  // so the retiring set is held for this many cycles before its in-flight
  // count may free it.
  localparam int BEGIN_GUARD = 4;

  logic [1:0]  state_q [2];
  logic        retire_q [2];
  logic [7:0]  frame_q [2];
  logic [15:0] groups_q [2];
  logic [3:0]  inflight_q [2];
  logic [2:0]  guard_q;
  logic [7:0]  count_q;

  // Compare set frames with the frame count
  logic       frame_start;
  logic [7:0] count_plus1;
  logic [7:0] count_plus2;
  logic [1:0] is_ready;
  logic [1:0] is_current;
  logic [1:0] due;
  logic [1:0] due_next;
  logic [1:0] due_after;
  logic [1:0] end_ok;

  assign frame_start = take_frame_start | drop_frame_start;
  assign count_plus1 = count_q + 8'd1;
  assign count_plus2 = count_q + 8'd2;

  for (genvar s = 0; s < 2; s++) begin : g_cmp
    assign is_ready[s]   = state_q[s] == READY;
    assign is_current[s] = (state_q[s] == ACTIVE) & ~retire_q[s];
    assign due[s]        = frame_q[s] == count_q;
    assign due_next[s]   = frame_q[s] == count_plus1;
    assign due_after[s]  = frame_q[s] == count_plus2;
    assign end_ok[s]     = frame_start ? (due_next[s] | due_after[s]) : (due[s] | due_next[s]);
  end

  // Select the set for a vector taken this cycle
  logic [1:0] sof_hit;

  assign sof_hit = {2{use_sof}} & is_ready & due;

  always_comb begin
    if (sof_hit[0]) begin
      use_set   = 1'b0;
      use_valid = 1'b1;
    end else if (sof_hit[1]) begin
      use_set   = 1'b1;
      use_valid = 1'b1;
    end else if (is_current[0]) begin
      use_set   = 1'b0;
      use_valid = 1'b1;
    end else begin
      use_set   = 1'b1;
      use_valid = is_current[1];
    end
  end

  assign use_groups = groups_q[use_set];

  // Offer a free set to the engine
  logic [1:0] is_free;
  logic       any_busy;

  for (genvar s = 0; s < 2; s++) begin : g_free
    assign is_free[s] = state_q[s] == FREE;
  end

  assign any_busy = (state_q[0] == WRITING) | (state_q[1] == WRITING) | (|is_ready);
  assign set_free = (|is_free) & ~any_busy;
  assign free_set = ~is_free[0];

  // Count vectors in flight per set
  logic [1:0] begin_count [2];
  logic [1:0] end_count [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      begin_count[s] = 2'd0;
      end_count[s]   = 2'd0;
      for (int n = 0; n < LANES; n++) begin
        begin_count[s] = begin_count[s] + {1'b0, lane_begin[n] & (lane_begin_set[n] == s[0])};
        end_count[s]   = end_count[s] + {1'b0, lane_end[n] & (lane_end_set[n] == s[0])};
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_inflight
    always_ff @(posedge clk) begin
      if (rst) begin
        inflight_q[s] <= 4'd0;
      end else begin
        inflight_q[s] <= inflight_q[s] + {2'd0, begin_count[s]} - {2'd0, end_count[s]};
      end
    end
  end

  // Set state machine
  // A set only turns ready for frame N or N + 1 and the count steps by one,
  // so a ready set that is not due at a frame start is due at the next one.
  logic swap;

  assign swap = frame_start & (|(is_ready & due));

  for (genvar s = 0; s < 2; s++) begin : g_state
    logic drained;

    assign drained = retire_q[s] & (inflight_q[s] == 4'd0) & (begin_count[s] == 2'd0) & (guard_q == 3'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[s]  <= FREE;
        retire_q[s] <= 1'b0;
      end else begin
        case (state_q[s])
          FREE: begin
            if (set_begin & (free_set == 1'(s))) begin
              state_q[s] <= WRITING;
            end
          end
          WRITING: begin
            if (set_end) begin
              state_q[s] <= end_ok[s] ? READY : FREE;
            end
          end
          READY: begin
            if (frame_start & due[s]) begin
              state_q[s] <= ACTIVE;
            end
          end
          default: begin
            if (drained) begin
              state_q[s]  <= FREE;
              retire_q[s] <= 1'b0;
            end else if (swap) begin
              retire_q[s] <= 1'b1;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (set_begin & is_free[s] & (free_set == 1'(s))) begin
        frame_q[s] <= set_frame;
      end
    end

    always_ff @(posedge clk) begin
      if (set_end & (state_q[s] == WRITING)) begin
        groups_q[s] <= set_groups;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_q <= 3'd0;
    end else if (swap) begin
      guard_q <= 3'(BEGIN_GUARD);
    end else if (guard_q != 3'd0) begin
      guard_q <= guard_q - 3'd1;
    end
  end

  // Frame count and status pulses
  logic writing_ok;
  logic cnt_late_q;
  logic cnt_done_q;

  assign writing_ok = ((state_q[0] == WRITING) & end_ok[0]) | ((state_q[1] == WRITING) & end_ok[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q    <= 8'd0;
      cnt_late_q <= 1'b0;
      cnt_done_q <= 1'b0;
    end else begin
      count_q    <= count_q + {7'd0, frame_start};
      cnt_late_q <= set_end & ~writing_ok;
      cnt_done_q <= set_end & writing_ok;
    end
  end

  assign frame_count = count_q;
  assign cnt_late    = cnt_late_q;
  assign cnt_done    = cnt_done_q;
  assign set_state_a = state_q[0];
  assign set_state_b = state_q[1];

  // Route each role's read to the chosen set
  logic [6:0]  role_addr [4];
  logic [3:0]  role_set;
  logic [3:0]  role_en;
  logic [3:0]  role_sel_q;
  logic [63:0] bank_rdata [8];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      role_addr[r] = rd_addr[r*7 +: 7];
      role_set[r]  = rd_set[r];
      role_en[r]   = rd_en[r];
      for (int n = 1; n < LANES; n++) begin
        if (rd_en[n*4 + r]) begin
          role_addr[r] = rd_addr[n*28 + r*7 +: 7];
          role_set[r]  = rd_set[n*4 + r];
          role_en[r]   = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (role_en[r]) begin
        role_sel_q[r] <= role_set[r];
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    rf_128x64 u_rf (
      .clk   (clk),
      .wen   (wr_en[k]),
      .waddr (wr_addr),
      .wdata (wr_data),
      .ren   (role_en[k % 4] & (role_set[k % 4] == 1'(k / 4))),
      .raddr (role_addr[k % 4]),
      .rdata (bank_rdata[k])
    );
  end

  assign rd_data_c1 = role_sel_q[0] ? bank_rdata[4] : bank_rdata[0];
  assign rd_data_c2 = role_sel_q[1] ? bank_rdata[5] : bank_rdata[1];
  assign rd_data_lf = role_sel_q[2] ? bank_rdata[6] : bank_rdata[2];
  assign rd_data_lb = role_sel_q[3] ? bank_rdata[7] : bank_rdata[3];

endmodule
