// Factorization engine

module fact_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        buf_valid,
  input  logic [7:0]  buf_frame,
  input  logic [4:0]  buf_records,
  output logic        buf_rd_en,
  output logic [7:0]  buf_rd_addr,
  input  logic [63:0] buf_rd_data,
  output logic        buf_release,
  input  logic [7:0]  frame_count,
  input  logic        set_free,
  input  logic        free_set,
  output logic        set_begin,
  output logic [7:0]  set_frame,
  output logic        set_end,
  output logic [15:0] set_groups,
  output logic [7:0]  wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic [15:0] alpha,
  output logic [3:0]  grp_sel,
  input  logic [15:0] grp_alpha,
  input  logic        grp_enable,
  output logic        cnt_stale,
  output logic        cnt_clamp,
  output logic        busy
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_HEAD,
    ST_GAP,
    ST_GROUP,
    ST_SAMPLE,
    ST_RUN,
    ST_NEXT,
    ST_CLOSE,
    ST_SETTLE
  } state_t;

  // Operand sources, start values, results and writes of the program
  localparam logic [2:0] X_CF_RE = 3'd0;
  localparam logic [2:0] X_CF_IM = 3'd1;
  localparam logic [2:0] X_V1_RE = 3'd2;
  localparam logic [2:0] X_V1_IM = 3'd3;
  localparam logic [2:0] X_V2_RE = 3'd4;

  localparam logic [3:0] Y_CF_RE = 4'd0;
  localparam logic [3:0] Y_CF_IM = 4'd1;
  localparam logic [3:0] Y_HD_RE = 4'd2;
  localparam logic [3:0] Y_HD_IM = 4'd3;
  localparam logic [3:0] Y_L1_RE = 4'd4;
  localparam logic [3:0] Y_L1_IM = 4'd5;
  localparam logic [3:0] Y_L2_RE = 4'd6;
  localparam logic [3:0] Y_L2_IM = 4'd7;

  localparam logic [1:0] I_HALF4 = 2'd0;
  localparam logic [1:0] I_ALPHA = 2'd1;
  localparam logic [1:0] I_CHAIN = 2'd2;

  localparam logic [3:0] R_PIVOT = 4'd0;
  localparam logic [3:0] R_V1_RE = 4'd1;
  localparam logic [3:0] R_V1_IM = 4'd2;
  localparam logic [3:0] R_V2_RE = 4'd3;
  localparam logic [3:0] R_V2_IM = 4'd4;
  localparam logic [3:0] R_L1_RE = 4'd5;
  localparam logic [3:0] R_L1_IM = 4'd6;
  localparam logic [3:0] R_L2_RE = 4'd7;
  localparam logic [3:0] R_L2_IM = 4'd8;

  localparam logic [2:0] W_NONE  = 3'd0;
  localparam logic [2:0] W_C1_LO = 3'd1;
  localparam logic [2:0] W_C1    = 3'd2;
  localparam logic [2:0] W_C2    = 3'd3;
  localparam logic [2:0] W_LF    = 3'd4;
  localparam logic [2:0] W_LB    = 3'd5;

  localparam logic [5:0] PC_GD = 6'd27;

  // Datapath clock, running while the engine is busy
  logic gclk;

  clk_gate u_gate (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Input registers
  logic       buf_valid_q;
  logic [7:0] buf_frame_q;
  logic [4:0] buf_records_q;
  logic       set_free_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_valid_q   <= 1'b0;
      buf_frame_q   <= '0;
      buf_records_q <= '0;
      set_free_q    <= 1'b0;
    end else begin
      buf_valid_q   <= buf_valid;
      buf_frame_q   <= buf_frame;
      buf_records_q <= buf_records;
      set_free_q    <= set_free;
    end
  end

  assign set_frame = buf_frame_q;

  // Frame window check at the take
  logic in_window;

  assign in_window = (buf_frame_q == frame_count) | (buf_frame_q == frame_count + 8'd1);

  // Program sequencer state
  logic              seq_run;
  logic              seq_start;
  logic [5:0]        pc;
  logic signed [3:0] pos;
  logic              recip_done;

  logic              i_rd;
  logic [4:0]        i_word;
  logic              i_wait;
  logic              i_last;
  logic              stall;
  logic              issue;

  fact_decode u_dec_issue (
    .pc        (pc),
    .pos       (pos),
    .rd        (i_rd),
    .word      (i_word),
    .half      (),
    .cf_zero   (),
    .hold      (),
    .mac       (),
    .xsel      (),
    .ysel      (),
    .yzero     (),
    .negate    (),
    .start     (),
    .init      (),
    .final_op  (),
    .dest      (),
    .slot      (),
    .write     (),
    .lo_zero   (),
    .hi_zero   (),
    .wait_mant (i_wait),
    .last      (i_last)
  );

  assign stall = i_wait & ~recip_done;
  assign issue = seq_run & ~stall;

  // Record sequencing
  state_t     state;
  logic [4:0] rec_left;
  logic [7:0] rec_base;
  logic [1:0] settle;
  logic       set_id;
  logic       head_rd;
  logic       sample;
  logic       drained;

  assign head_rd = (state == ST_HEAD);
  assign sample  = (state == ST_SAMPLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_IDLE;
      busy        <= 1'b0;
      set_begin   <= 1'b0;
      set_end     <= 1'b0;
      set_groups  <= '0;
      set_id      <= 1'b0;
      buf_release <= 1'b0;
      cnt_stale   <= 1'b0;
      grp_sel     <= '0;
      rec_left    <= '0;
      rec_base    <= '0;
      settle      <= '0;
      seq_start   <= 1'b0;
    end else begin
      set_begin   <= 1'b0;
      set_end     <= 1'b0;
      buf_release <= 1'b0;
      cnt_stale   <= 1'b0;
      seq_start   <= 1'b0;

      // Take the set that coef_bank names in the set_begin cycle
      if (set_begin) begin
        set_id <= free_set;
      end

      case (state)
        ST_IDLE: begin
          if (buf_valid_q & set_free_q) begin
            if (in_window) begin
              set_begin  <= 1'b1;
              set_groups <= '0;
              rec_left   <= buf_records_q;
              rec_base   <= '0;
              busy       <= 1'b1;
              state      <= ST_HEAD;
            end else begin
              buf_release <= 1'b1;
              cnt_stale   <= 1'b1;
              settle      <= 2'd2;
              state       <= ST_SETTLE;
            end
          end
        end

        ST_HEAD: begin
          state <= ST_GAP;
        end

        ST_GAP: begin
          state <= ST_GROUP;
        end

        ST_GROUP: begin
          grp_sel <= buf_rd_data[11:8];
          state   <= ST_SAMPLE;
        end

        // Sample the group registers once grp_sel has settled
        ST_SAMPLE: begin
          set_groups[grp_sel] <= grp_enable;
          if (grp_enable) begin
            seq_start <= 1'b1;
            state     <= ST_RUN;
          end else begin
            state <= ST_NEXT;
          end
        end

        ST_RUN: begin
          if (~seq_start & ~seq_run & drained) begin
            state <= ST_NEXT;
          end
        end

        ST_NEXT: begin
          if (rec_left == 5'd1) begin
            set_end <= 1'b1;
            state   <= ST_CLOSE;
          end else begin
            rec_left <= rec_left - 5'd1;
            rec_base <= rec_base + 8'd13;
            state    <= ST_HEAD;
          end
        end

        ST_CLOSE: begin
          buf_release <= 1'b1;
          busy        <= 1'b0;
          settle      <= 2'd2;
          state       <= ST_SETTLE;
        end

        // Wait until the registered buf_valid and set_free show the release
        default: begin
          settle <= settle - 2'd1;
          if (settle == 2'd1) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Regularization of the record
  logic [15:0] alpha_low;
  logic        alpha_carry;
  logic [16:0] alpha_sum;

  fact_add #(.W(16)) u_alpha (
    .a    (alpha),
    .b    (grp_alpha),
    .cin  (1'b0),
    .sum  (alpha_low),
    .cout (alpha_carry)
  );

  always_ff @(posedge gclk) begin
    if (sample) begin
      alpha_sum <= {alpha_carry, alpha_low};
    end
  end

  // Step through the program, position by position
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_run <= 1'b0;
      pc      <= '0;
      pos     <= '0;
    end else if (seq_start) begin
      seq_run <= 1'b1;
      pc      <= PC_GD;
      pos     <= -4'sd1;
    end else if (issue) begin
      if (i_last) begin
        pc <= '0;
        if (pos == 4'sd7) begin
          seq_run <= 1'b0;
        end else begin
          pos <= pos + 4'sd1;
        end
      end else begin
        pc <= pc + 6'd1;
      end
    end
  end

  // Buffer reads: record header or the coefficient of the issued step
  logic rd_v;
  logic dc_v;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_rd_en <= 1'b0;
      rd_v      <= 1'b0;
      dc_v      <= 1'b0;
    end else begin
      buf_rd_en <= head_rd | (issue & i_rd);
      rd_v      <= issue;
      dc_v      <= rd_v;
    end
  end

  logic [5:0]        rd_pc;
  logic signed [3:0] rd_pos;
  logic [5:0]        dc_pc;
  logic signed [3:0] dc_pos;

  always_ff @(posedge gclk) begin
    buf_rd_addr <= head_rd ? rec_base : rec_base + 8'(i_word);
    rd_pc       <= pc;
    rd_pos      <= pos;
    dc_pc       <= rd_pc;
    dc_pos      <= rd_pos;
  end

  // Decode the step whose buffer data has arrived
  logic       d_half;
  logic       d_cf_zero;
  logic       d_hold;
  logic       d_mac;
  logic [2:0] d_xsel;
  logic [3:0] d_ysel;
  logic       d_yzero;
  logic       d_negate;
  logic       d_start;
  logic [1:0] d_init;
  logic       d_final;
  logic [3:0] d_dest;
  logic       d_slot;
  logic [2:0] d_write;
  logic       d_lo_zero;
  logic       d_hi_zero;

  fact_decode u_dec_data (
    .pc        (dc_pc),
    .pos       (dc_pos),
    .rd        (),
    .word      (),
    .half      (d_half),
    .cf_zero   (d_cf_zero),
    .hold      (d_hold),
    .mac       (d_mac),
    .xsel      (d_xsel),
    .ysel      (d_ysel),
    .yzero     (d_yzero),
    .negate    (d_negate),
    .start     (d_start),
    .init      (d_init),
    .final_op  (d_final),
    .dest      (d_dest),
    .slot      (d_slot),
    .write     (d_write),
    .lo_zero   (d_lo_zero),
    .hi_zero   (d_hi_zero),
    .wait_mant (),
    .last      ()
  );

  // Recursion state
  logic [31:0]      v1_re;
  logic [31:0]      v1_im;
  logic [28:0]      v2_re [2];
  logic [28:0]      v2_im [2];
  logic [15:0]      l1_re;
  logic [15:0]      l1_im;
  logic [15:0]      l2_re [2];
  logic [15:0]      l2_im [2];
  logic [31:0]      hold;

  logic [15:0] mant;
  logic [4:0]  lead_zeros;
  logic [4:0]  sh;

  assign sh = 5'd20 - lead_zeros;

  // Channel coefficient from the buffer word
  logic [31:0] cf;
  logic        slot_id;

  assign cf      = d_cf_zero ? '0 : (d_half ? buf_rd_data[63:32] : buf_rd_data[31:0]);
  assign slot_id = dc_pos[0] ^ d_slot;

  always_ff @(posedge gclk) begin
    if (dc_v & d_hold) begin
      hold <= cf;
    end
  end

  // Operand selection
  logic [31:0] x_sel;
  logic [16:0] y_sel;
  logic [28:0] v2_re_slot;
  logic [28:0] v2_im_slot;
  logic [31:0] l2_slot;

  assign v2_re_slot = slot_id ? v2_re[1] : v2_re[0];
  assign v2_im_slot = slot_id ? v2_im[1] : v2_im[0];
  assign l2_slot    = slot_id ? {l2_im[1], l2_re[1]} : {l2_im[0], l2_re[0]};

  always_comb begin
    case (d_xsel)
      X_CF_RE: x_sel = 32'($signed(cf[15:0]));
      X_CF_IM: x_sel = 32'($signed(cf[31:16]));
      X_V1_RE: x_sel = v1_re;
      X_V1_IM: x_sel = v1_im;
      X_V2_RE: x_sel = 32'($signed(v2_re_slot));
      default: x_sel = 32'($signed(v2_im_slot));
    endcase
    case (d_ysel)
      Y_CF_RE: y_sel = 17'($signed(cf[15:0]));
      Y_CF_IM: y_sel = 17'($signed(cf[31:16]));
      Y_HD_RE: y_sel = 17'($signed(hold[15:0]));
      Y_HD_IM: y_sel = 17'($signed(hold[31:16]));
      Y_L1_RE: y_sel = 17'($signed(l1_re));
      Y_L1_IM: y_sel = 17'($signed(l1_im));
      Y_L2_RE: y_sel = 17'($signed(l2_slot[15:0]));
      Y_L2_IM: y_sel = 17'($signed(l2_slot[31:16]));
      default: y_sel = {1'b0, mant};
    endcase
    if (d_yzero) begin
      y_sel = '0;
    end
  end

  // Multiplier stage control
  logic        mul_v;
  logic        acc_v;
  logic        fin_v;
  logic [31:0] x_q;
  logic [16:0] y_q;
  logic        neg_q;
  logic        mul_start;
  logic [1:0]  mul_init;
  logic        mul_final;
  logic [3:0]  mul_dest;
  logic        mul_slot;
  logic        acc_start;
  logic [1:0]  acc_init_sel;
  logic        acc_final;
  logic [3:0]  acc_dest;
  logic        acc_slot;
  logic [3:0]  fin_dest;
  logic        fin_slot;
  logic [4:0]  fin_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_v <= 1'b0;
      acc_v <= 1'b0;
      fin_v <= 1'b0;
    end else begin
      mul_v <= dc_v & d_mac;
      acc_v <= mul_v;
      fin_v <= acc_v & acc_final;
    end
  end

  always_ff @(posedge gclk) begin
    if (dc_v & d_mac) begin
      x_q       <= x_sel;
      y_q       <= y_sel;
      neg_q     <= d_negate;
      mul_start <= d_start;
      mul_init  <= d_init;
      mul_final <= d_final;
      mul_dest  <= d_dest;
      mul_slot  <= slot_id;
    end
    if (mul_v) begin
      acc_start    <= mul_start;
      acc_init_sel <= mul_init;
      acc_final    <= mul_final;
      acc_dest     <= mul_dest;
      acc_slot     <= mul_slot;
    end
  end

  // Start value of a sum: the rounding half, the regularization, or the
  // previous sum rounded by 4 and scaled to continue as gd or g1
  logic [48:0] acc;
  logic [48:0] acc_init;

  always_comb begin
    case (acc_init_sel)
      I_HALF4: acc_init = 49'd8;
      I_ALPHA: acc_init = 49'({alpha_sum, 12'd8});
      I_CHAIN: acc_init = {acc[39:4], 13'h0FFF};
      default: acc_init = 49'd1 << (5'd30 - lead_zeros);
    endcase
  end

  fact_mac u_mac (
    .clk       (gclk),
    .x         (x_q),
    .y         (y_q),
    .negate    (neg_q),
    .prod_en   (mul_v),
    .acc_en    (acc_v),
    .acc_start (acc_start),
    .acc_init  (acc_init),
    .acc       (acc)
  );

  // Rounding position of the result
  always_ff @(posedge gclk) begin
    if (acc_v & acc_final) begin
      fin_dest <= acc_dest;
      fin_slot <= acc_slot;
      case (acc_dest)
        R_V2_RE, R_V2_IM: fin_shift <= 5'd4;
        R_PIVOT, R_V1_RE, R_V1_IM: fin_shift <= 5'd13;
        default: fin_shift <= 5'd31 - lead_zeros;
      endcase
    end
  end

  // Round and store the result
  logic [35:0] result;
  logic [15:0] result_sat;

  fact_shift u_shift (
    .value  (acc),
    .amount (fin_shift),
    .result (result)
  );

  always_comb begin
    if (result[35:15] == {21{result[35]}}) begin
      result_sat = result[15:0];
    end else begin
      result_sat = result[35] ? 16'h8000 : 16'h7FFF;
    end
  end

  always_ff @(posedge gclk) begin
    if (fin_v) begin
      case (fin_dest)
        R_V1_RE: v1_re <= result[31:0];
        R_V1_IM: v1_im <= result[31:0];
        R_V2_RE: v2_re[fin_slot] <= result[28:0];
        R_V2_IM: v2_im[fin_slot] <= result[28:0];
        R_L1_RE: l1_re <= result_sat;
        R_L1_IM: l1_im <= result_sat;
        R_L2_RE: l2_re[fin_slot] <= result_sat;
        R_L2_IM: l2_im[fin_slot] <= result_sat;
        default: ;
      endcase
    end
  end

  // Pivot floor and reciprocal
  fact_recip u_recip (
    .clk        (clk),
    .gclk       (gclk),
    .rst        (rst),
    .start      (fin_v & (fin_dest == R_PIVOT)),
    .pivot      (result),
    .clamp      (cnt_clamp),
    .done       (recip_done),
    .mant       (mant),
    .lead_zeros (lead_zeros)
  );

  assign drained = ~(rd_v | dc_v | mul_v | acc_v | fin_v);

  // Bank writes, assembled from the buffer and the recursion state
  logic [31:0] l2_next;
  logic [31:0] l1_word;

  assign l2_next = d_hi_zero ? '0 : l2_slot;
  assign l1_word = d_lo_zero ? '0 : {l1_im, l1_re};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= '0;
    end else begin
      wr_en <= '0;
      if (dc_v) begin
        case (d_write)
          W_C1:    wr_en <= 8'd1 << {set_id, 2'd0};
          W_C2:    wr_en <= 8'd1 << {set_id, 2'd1};
          W_LF:    wr_en <= 8'd1 << {set_id, 2'd2};
          W_LB:    wr_en <= 8'd1 << {set_id, 2'd3};
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (dc_v & (d_write != W_NONE)) begin
      wr_addr <= {grp_sel, 3'(dc_pos)};
      case (d_write)
        W_C1_LO: wr_data[31:0] <= cf;
        W_C1:    wr_data[63:32] <= cf;
        W_C2:    wr_data <= {11'd0, sh, mant, cf};
        default: wr_data <= {l2_next, l1_word};
      endcase
    end
  end

endmodule
