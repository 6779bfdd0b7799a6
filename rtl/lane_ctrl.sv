// Applier lane sequencer

module lane_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        set,
  input  logic [3:0]  group,
  input  logic        zero,
  input  logic        sof,
  input  logic        eof,
  output logic        sym_shift,

  output logic [3:0]  rd_en,
  output logic [3:0]  rd_set,
  output logic [27:0] rd_addr,
  output logic [3:0]  data_valid,
  output logic [1:0]  data_index,

  output logic        band_first,
  output logic        band_second,
  output logic        band_mask_prev,
  output logic        band_mask_next,

  output logic        scale_issue,
  output logic [2:0]  scale_index,
  output logic        scale_bank,

  output logic        fwd_high,
  output logic        fwd_mask,
  output logic        fwd_round,
  output logic        fwd_acc,

  output logic        back_high,
  output logic        back_mask,
  output logic        back_round,
  output logic        back_acc,
  output logic        feed_load,
  output logic [2:0]  feed_index,
  output logic        feed_bank,

  output logic        out_load,
  output logic [2:0]  out_beam,
  output logic        out_zero,
  output logic        out_sof,
  output logic        out_eof,

  output logic        vec_end,
  output logic        vec_end_set
);

  // Vector schedule in cycles after start. A step event repeats every two
  // cycles for eight steps, and most are decoded the cycle before they act.
  localparam int READ_BAND   = 1;
  localparam int READ_FWD    = 5;
  localparam int READ_BACK   = 25;
  localparam int SYM_END     = 16;
  localparam int BAND_FIRST  = 3;
  localparam int BAND_SECOND = 4;
  localparam int SCALE       = 10;
  localparam int FWD_LOOP    = 8;
  localparam int FWD_NEXT    = 9;
  localparam int BACK_LOOP   = 28;
  localparam int BACK_NEXT   = 29;
  localparam int OUTPUT      = 31;
  localparam int LAST_READ   = 40;
  localparam int LAST        = 45;

  localparam int TIMERS = 3;

  // Hit when age is first, first + 2, ... first + 14
  function automatic logic step_hit(input logic [5:0] age, input int first);
    logic [5:0] offset;
    offset = age - 6'(first);
    return offset < 6'd16 && !offset[0];
  endfunction

  function automatic logic [2:0] step_index(input logic [5:0] age, input int first);
    logic [5:0] offset;
    offset = age - 6'(first);
    return offset[3:1];
  endfunction

  // One timer per vector in flight, taken in turn
  logic [TIMERS-1:0] busy;
  logic [5:0]        age [TIMERS];
  logic [1:0]        turn;
  logic              bank_toggle;
  logic [TIMERS-1:0] vec_set;
  logic [3:0]        vec_group [TIMERS];
  logic [TIMERS-1:0] vec_zero;
  logic [TIMERS-1:0] vec_sof;
  logic [TIMERS-1:0] vec_eof;
  logic [TIMERS-1:0] vec_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
      bank_toggle <= 1'b0;
    end else if (start) begin
      turn <= (turn == 2'(TIMERS - 1)) ? 2'd0 : turn + 2'd1;
      bank_toggle <= !bank_toggle;
    end
  end

  for (genvar i = 0; i < TIMERS; i++) begin : g_timer
    logic take;

    assign take = start && turn == 2'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[i] <= 1'b0;
        age[i] <= 6'd0;
      end else if (take) begin
        busy[i] <= 1'b1;
        age[i] <= 6'd1;
      end else if (busy[i]) begin
        busy[i] <= age[i] != 6'(LAST);
        age[i] <= age[i] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        vec_set[i] <= set;
        vec_group[i] <= group;
        vec_zero[i] <= zero;
        vec_sof[i] <= sof;
        vec_eof[i] <= eof;
        vec_bank[i] <= bank_toggle;
      end
    end
  end

  // Decode the events of every timer
  logic       read_band;
  logic       read_fwd;
  logic       read_back;
  logic [6:0] addr_band;
  logic [6:0] addr_fwd;
  logic [6:0] addr_back;
  logic       set_band;
  logic       set_fwd;
  logic       set_back;
  logic       band_next;
  logic       scale_want;
  logic [2:0] want_index;
  logic       want_bank;
  logic       fwd_unmask;
  logic       back_unmask;
  logic       feed_next;
  logic [2:0] feed_next_index;
  logic       feed_next_bank;
  logic       end_hit;
  logic       end_set;

  always_comb begin
    read_band = 1'b0;
    read_fwd = 1'b0;
    read_back = 1'b0;
    addr_band = '0;
    addr_fwd = '0;
    addr_back = '0;
    set_band = 1'b0;
    set_fwd = 1'b0;
    set_back = 1'b0;
    sym_shift = 1'b0;
    band_first = 1'b0;
    band_next = 1'b0;
    band_second = 1'b0;
    band_mask_prev = 1'b0;
    band_mask_next = 1'b0;
    scale_want = 1'b0;
    want_index = '0;
    want_bank = 1'b0;
    fwd_high = 1'b0;
    fwd_round = 1'b0;
    fwd_acc = 1'b0;
    fwd_unmask = 1'b0;
    back_high = 1'b0;
    back_round = 1'b0;
    back_acc = 1'b0;
    back_unmask = 1'b0;
    feed_next = 1'b0;
    feed_next_index = '0;
    feed_next_bank = 1'b0;
    out_load = 1'b0;
    out_beam = '0;
    out_zero = 1'b0;
    out_sof = 1'b0;
    out_eof = 1'b0;
    end_hit = 1'b0;
    end_set = 1'b0;
    for (int i = 0; i < TIMERS; i++) begin
      if (busy[i]) begin
        // Bank reads, skipped for a vector without coefficients
        if (step_hit(age[i], READ_BAND)) begin
          read_band = !vec_zero[i];
          addr_band = {vec_group[i], step_index(age[i], READ_BAND)};
          set_band = vec_set[i];
        end
        if (step_hit(age[i], READ_FWD)) begin
          read_fwd = !vec_zero[i];
          addr_fwd = {vec_group[i], step_index(age[i], READ_FWD)};
          set_fwd = vec_set[i];
        end
        if (step_hit(age[i], READ_BACK)) begin
          read_back = !vec_zero[i];
          addr_back = {vec_group[i], ~step_index(age[i], READ_BACK)};
          set_back = vec_set[i];
        end

        // Band products, s_-1 and s_8 are zero
        if (age[i] == 6'(SYM_END)) begin
          sym_shift = 1'b1;
        end
        if (step_hit(age[i], BAND_FIRST)) begin
          band_first = 1'b1;
          band_mask_prev = step_index(age[i], BAND_FIRST) == 3'd0;
          band_mask_next = step_index(age[i], BAND_FIRST) == 3'd7;
        end
        if (step_hit(age[i], BAND_SECOND)) begin
          band_second = 1'b1;
        end

        // Scaling of each new z, decoded a cycle early
        if (step_hit(age[i], SCALE - 1)) begin
          scale_want = 1'b1;
          want_index = step_index(age[i], SCALE - 1);
          want_bank = vec_bank[i];
        end
        if (step_hit(age[i], BAND_FIRST - 1)) begin
          band_next = 1'b1;
        end

        // Forward substitution. Any other cycle is a masked fed slot, which
        // loads t_0 << 13 before step 0.
        if (step_hit(age[i], FWD_LOOP)) begin
          fwd_round = 1'b1;
          fwd_acc = 1'b1;
          fwd_unmask = fwd_unmask || step_index(age[i], FWD_LOOP) != 3'd0;
        end
        if (step_hit(age[i], FWD_NEXT)) begin
          fwd_high = 1'b1;
          fwd_unmask = fwd_unmask || (step_index(age[i], FWD_NEXT) != 3'd0 && step_index(age[i], FWD_NEXT) != 3'd7);
        end

        // Back substitution, starting from w_7 without a next-term slot
        if (step_hit(age[i], BACK_LOOP)) begin
          back_round = 1'b1;
          back_acc = step_index(age[i], BACK_LOOP) != 3'd0;
          back_unmask = back_unmask || step_index(age[i], BACK_LOOP) != 3'd0;
        end
        if (step_hit(age[i], BACK_NEXT)) begin
          back_high = 1'b1;
          back_unmask = back_unmask || (step_index(age[i], BACK_NEXT) != 3'd0 && step_index(age[i], BACK_NEXT) != 3'd7);
        end

        // Read w_7 for the first step and w_b-1 for each next-term slot,
        // decoded a cycle early
        if (age[i] == 6'(BACK_LOOP - 1)) begin
          feed_next = 1'b1;
          feed_next_index = 3'd7;
          feed_next_bank = vec_bank[i];
        end
        if (step_hit(age[i], BACK_NEXT - 1)) begin
          feed_next = 1'b1;
          feed_next_index = 3'd6 - step_index(age[i], BACK_NEXT - 1);
          feed_next_bank = vec_bank[i];
        end

        // Outputs y_7 down to y_0
        if (step_hit(age[i], OUTPUT)) begin
          out_load = 1'b1;
          out_beam = ~step_index(age[i], OUTPUT);
          out_zero = vec_zero[i];
          out_sof = vec_sof[i];
          out_eof = vec_eof[i];
        end

        if (age[i] == 6'(LAST_READ)) begin
          end_hit = 1'b1;
          end_set = vec_set[i];
        end
      end
    end
  end

  assign fwd_mask = !fwd_unmask;
  assign back_mask = !back_unmask;

  // MAC1 takes a band product in the first slot of a step; a scaling that
  // meets one waits a cycle, while its z is still held
  logic       want_q;
  logic       busy_q;
  logic [2:0] want_index_q;
  logic       want_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      want_q <= 1'b0;
      busy_q <= 1'b0;
      scale_issue <= 1'b0;
    end else begin
      want_q <= scale_want;
      busy_q <= band_next;
      scale_issue <= (scale_want && !band_next) || (want_q && busy_q);
    end
  end

  always_ff @(posedge clk) begin
    want_index_q <= want_index;
    want_bank_q <= want_bank;
    scale_index <= (want_q && busy_q) ? want_index_q : want_index;
    scale_bank <= (want_q && busy_q) ? want_bank_q : want_bank;
  end

  // Bank read ports, C1 and C2 read together
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
      data_valid <= '0;
      vec_end <= 1'b0;
    end else begin
      rd_en <= {read_back, read_fwd, read_band, read_band};
      data_valid <= rd_en;
      vec_end <= end_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      feed_load <= 1'b0;
    else
      feed_load <= feed_next;
  end

  always_ff @(posedge clk) begin
    feed_index <= feed_next_index;
    feed_bank <= feed_next_bank;
  end

  always_ff @(posedge clk) begin
    rd_addr <= {addr_back, addr_fwd, addr_band, addr_band};
    rd_set <= {set_back, set_fwd, set_band, set_band};
    data_index <= rd_addr[8:7];
    vec_end_set <= end_set;
  end

endmodule
