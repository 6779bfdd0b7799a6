// Engine program decoder

module fact_decode (
  input  logic [5:0]        pc,
  input  logic signed [3:0] pos,
  output logic              rd,
  output logic [4:0]        word,
  output logic              half,
  output logic              cf_zero,
  output logic              hold,
  output logic              mac,
  output logic [2:0]        xsel,
  output logic [3:0]        ysel,
  output logic              yzero,
  output logic              negate,
  output logic              start,
  output logic [1:0]        init,
  output logic              final_op,
  output logic [3:0]        dest,
  output logic              slot,
  output logic [2:0]        write,
  output logic              lo_zero,
  output logic              hi_zero,
  output logic              wait_mant,
  output logic              last
);

  // Operand sources
  localparam logic [2:0] X_CF_RE = 3'd0;
  localparam logic [2:0] X_CF_IM = 3'd1;
  localparam logic [2:0] X_V1_RE = 3'd2;
  localparam logic [2:0] X_V1_IM = 3'd3;
  localparam logic [2:0] X_V2_RE = 3'd4;
  localparam logic [2:0] X_V2_IM = 3'd5;

  localparam logic [3:0] Y_CF_RE = 4'd0;
  localparam logic [3:0] Y_CF_IM = 4'd1;
  localparam logic [3:0] Y_HD_RE = 4'd2;
  localparam logic [3:0] Y_HD_IM = 4'd3;
  localparam logic [3:0] Y_L1_RE = 4'd4;
  localparam logic [3:0] Y_L1_IM = 4'd5;
  localparam logic [3:0] Y_L2_RE = 4'd6;
  localparam logic [3:0] Y_L2_IM = 4'd7;
  localparam logic [3:0] Y_MANT  = 4'd8;

  // Start values
  localparam logic [1:0] I_HALF4  = 2'd0;
  localparam logic [1:0] I_ALPHA  = 2'd1;
  localparam logic [1:0] I_CHAIN  = 2'd2;
  localparam logic [1:0] I_HALFL  = 2'd3;

  // Results
  localparam logic [3:0] R_PIVOT = 4'd0;
  localparam logic [3:0] R_V1_RE = 4'd1;
  localparam logic [3:0] R_V1_IM = 4'd2;
  localparam logic [3:0] R_V2_RE = 4'd3;
  localparam logic [3:0] R_V2_IM = 4'd4;
  localparam logic [3:0] R_L1_RE = 4'd5;
  localparam logic [3:0] R_L1_IM = 4'd6;
  localparam logic [3:0] R_L2_RE = 4'd7;
  localparam logic [3:0] R_L2_IM = 4'd8;

  // Bank writes
  localparam logic [2:0] W_NONE  = 3'd0;
  localparam logic [2:0] W_C1_LO = 3'd1;
  localparam logic [2:0] W_C1    = 3'd2;
  localparam logic [2:0] W_C2    = 3'd3;
  localparam logic [2:0] W_LF    = 3'd4;
  localparam logic [2:0] W_LB    = 3'd5;

  // Position ranges
  logic here;
  logic next1;
  logic next2;

  assign here  = ~pos[3];
  assign next1 = (pos <= 4'sd6);
  assign next2 = ~pos[3] & (pos <= 4'sd5);

  // Coefficient 3j + offset of the record
  logic signed [3:0] offset;
  logic signed [6:0] index;
  logic              in_range;

  assign index    = 7'(pos) + 7'(pos) + 7'(pos) + 7'(offset);
  assign in_range = (index >= 7'sd1) & (index <= 7'sd22);
  assign word     = 5'(index[5:1]) + 5'd1;
  assign half     = index[0];
  assign cf_zero  = ~in_range;

  always_comb begin
    logic rd_op;
    logic rd_guard;
    logic mac_guard;
    logic wr_guard;
    rd_op     = 1'b0;
    rd_guard  = 1'b0;
    offset    = '0;
    hold      = 1'b0;
    mac       = 1'b0;
    mac_guard = 1'b0;
    xsel      = X_CF_RE;
    ysel      = Y_CF_RE;
    negate    = 1'b0;
    start     = 1'b0;
    init      = I_HALF4;
    final_op  = 1'b0;
    dest      = R_PIVOT;
    slot      = 1'b0;
    write     = W_NONE;
    wr_guard  = here;
    wait_mant = 1'b0;
    last      = 1'b0;
    case (pc)
      // Pivot D_j, continuing from gd_j in the accumulator; C1 word
      6'd0: begin
        mac = 1'b1; mac_guard = here; xsel = X_V2_RE; ysel = Y_L2_RE; negate = 1'b1;
        start = 1'b1; init = I_CHAIN;
        rd_op = 1'b1; rd_guard = here; offset = -4'sd1; write = W_C1_LO;
      end
      6'd1: begin
        mac = 1'b1; mac_guard = here; xsel = X_V2_IM; ysel = Y_L2_IM; negate = 1'b1;
        rd_op = 1'b1; rd_guard = here; offset = 4'sd1; write = W_C1;
      end
      6'd2: begin
        mac = 1'b1; mac_guard = here; xsel = X_V1_RE; ysel = Y_L1_RE; negate = 1'b1;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd2; hold = 1'b1;
      end
      6'd3: begin
        mac = 1'b1; mac_guard = here; xsel = X_V1_IM; ysel = Y_L1_IM; negate = 1'b1;
        final_op = 1'b1; dest = R_PIVOT;
      end
      // Real part of g1_j+1, then of v1_j+1
      6'd4: begin
        mac = 1'b1; mac_guard = next1; ysel = Y_HD_RE; start = 1'b1;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd1;
      end
      6'd5: begin
        mac = 1'b1; mac_guard = next1; xsel = X_CF_IM; ysel = Y_HD_IM;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd1;
      end
      6'd6: begin
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd3; hold = 1'b1;
      end
      6'd7: begin
        mac = 1'b1; mac_guard = next1; ysel = Y_HD_RE;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd4;
      end
      6'd8: begin
        mac = 1'b1; mac_guard = next1; xsel = X_CF_IM; ysel = Y_HD_IM;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd4;
      end
      6'd9: begin
        mac = 1'b1; mac_guard = next1; xsel = X_V2_RE; ysel = Y_L1_RE; negate = 1'b1; slot = 1'b1;
        start = 1'b1; init = I_CHAIN;
      end
      6'd10: begin
        mac = 1'b1; mac_guard = next1; xsel = X_V2_IM; ysel = Y_L1_IM; negate = 1'b1; slot = 1'b1;
        final_op = 1'b1; dest = R_V1_RE;
      end
      // Imaginary part of g1_j+1, then of v1_j+1
      6'd11: begin
        mac = 1'b1; mac_guard = next1; ysel = Y_HD_IM; start = 1'b1;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd4;
      end
      6'd12: begin
        mac = 1'b1; mac_guard = next1; xsel = X_CF_IM; ysel = Y_HD_RE; negate = 1'b1;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd4;
      end
      6'd13: begin
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd2; hold = 1'b1;
      end
      6'd14: begin
        mac = 1'b1; mac_guard = next1; xsel = X_CF_IM; ysel = Y_HD_RE;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd1;
      end
      6'd15: begin
        mac = 1'b1; mac_guard = next1; ysel = Y_HD_IM; negate = 1'b1;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd1;
      end
      6'd16: begin
        mac = 1'b1; mac_guard = next1; xsel = X_V2_IM; ysel = Y_L1_RE; negate = 1'b1; slot = 1'b1;
        start = 1'b1; init = I_CHAIN;
      end
      6'd17: begin
        mac = 1'b1; mac_guard = next1; xsel = X_V2_RE; ysel = Y_L1_IM; slot = 1'b1;
        final_op = 1'b1; dest = R_V1_IM;
        rd_op = 1'b1; rd_guard = next2; offset = 4'sd5; hold = 1'b1;
      end
      // Second off-diagonal g2_j+2 into the slot that v2_j leaves
      6'd18: begin
        mac = 1'b1; mac_guard = next2; ysel = Y_HD_RE; start = 1'b1;
        rd_op = 1'b1; rd_guard = next2; offset = 4'sd3;
      end
      6'd19: begin
        mac = 1'b1; mac_guard = next2; xsel = X_CF_IM; ysel = Y_HD_IM;
        final_op = 1'b1; dest = R_V2_RE;
        rd_op = 1'b1; rd_guard = next2; offset = 4'sd3;
      end
      6'd20: begin
        mac = 1'b1; mac_guard = next2; xsel = X_CF_IM; ysel = Y_HD_RE; start = 1'b1;
        rd_op = 1'b1; rd_guard = next2; offset = 4'sd3;
      end
      6'd21: begin
        mac = 1'b1; mac_guard = next2; ysel = Y_HD_IM; negate = 1'b1;
        final_op = 1'b1; dest = R_V2_IM;
        rd_op = 1'b1; rd_guard = next2; offset = 4'sd3;
      end
      // C2 word once the reciprocal of D_j is known
      6'd22: begin
        wait_mant = here;
        rd_op = 1'b1; rd_guard = here; offset = 4'sd3; write = W_C2;
      end
      // Scale the numerators; LF word before L1 changes
      6'd23: begin
        mac = 1'b1; mac_guard = next1; xsel = X_V1_RE; ysel = Y_MANT;
        start = 1'b1; init = I_HALFL; final_op = 1'b1; dest = R_L1_RE;
        write = W_LF; slot = 1'b1;
      end
      6'd24: begin
        mac = 1'b1; mac_guard = next1; xsel = X_V1_IM; ysel = Y_MANT;
        start = 1'b1; init = I_HALFL; final_op = 1'b1; dest = R_L1_IM;
      end
      6'd25: begin
        mac = 1'b1; mac_guard = next2; xsel = X_V2_RE; ysel = Y_MANT;
        start = 1'b1; init = I_HALFL; final_op = 1'b1; dest = R_L2_RE;
      end
      6'd26: begin
        mac = 1'b1; mac_guard = next2; xsel = X_V2_IM; ysel = Y_MANT;
        start = 1'b1; init = I_HALFL; final_op = 1'b1; dest = R_L2_IM;
      end
      // Diagonal gd_j+1, left in the accumulator for D_j+1; LB word
      6'd27: begin
        mac = 1'b1; mac_guard = next1; start = 1'b1; init = I_ALPHA;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd2;
      end
      6'd28: begin
        mac = 1'b1; mac_guard = next1; xsel = X_CF_IM; ysel = Y_CF_IM;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd2;
      end
      6'd29: begin
        mac = 1'b1; mac_guard = next1;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd4;
      end
      6'd30: begin
        mac = 1'b1; mac_guard = next1; xsel = X_CF_IM; ysel = Y_CF_IM;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd4;
      end
      6'd31: begin
        mac = 1'b1; mac_guard = next1;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd6;
      end
      default: begin
        mac = 1'b1; mac_guard = next1; xsel = X_CF_IM; ysel = Y_CF_IM;
        rd_op = 1'b1; rd_guard = next1; offset = 4'sd6;
        write = W_LB; slot = 1'b1;
        last = 1'b1;
      end
    endcase
    rd  = rd_op & rd_guard & in_range;
    mac = mac & mac_guard;
    if (!wr_guard) begin
      write = W_NONE;
    end
  end

  // Zero terms whose index lies outside the band
  always_comb begin
    yzero   = ((ysel == Y_L1_RE) | (ysel == Y_L1_IM)) & (pos == 4'sd0);
    if (((ysel == Y_L2_RE) | (ysel == Y_L2_IM)) & ~slot & (pos <= 4'sd1)) begin
      yzero = 1'b1;
    end
    lo_zero = ((write == W_LF) & (pos == 4'sd0)) | ((write == W_LB) & (pos == 4'sd7));
    hi_zero = ((write == W_LF) | (write == W_LB)) & ((pos == 4'sd0) | (pos == 4'sd7));
  end

endmodule
