// Band crossbar to the applier lanes

module band_xbar #(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 vec_valid,
  input  logic [191:0]         vec_data,
  input  logic [3:0]           vec_group,
  input  logic                 vec_sof,
  input  logic                 vec_eof,
  output logic                 vec_take,

  input  logic                 use_set,
  input  logic                 use_valid,
  input  logic [15:0]          use_groups,
  output logic                 frame_start,

  input  logic                 credit_ok,
  output logic                 credit_take,
  output logic                 cnt_nogroup,

  output logic [LANES-1:0]     lane_start,
  output logic [LANES-1:0]     lane_set,
  output logic [LANES*4-1:0]   lane_group,
  output logic [LANES-1:0]     lane_zero,
  output logic [LANES-1:0]     lane_sof,
  output logic [LANES-1:0]     lane_eof,
  output logic [LANES-1:0]     lane_sym_valid,
  output logic [LANES*24-1:0]  lane_sym
);

  // Cycle parity
  logic phase;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // Lane turn and take
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] take;
  logic             turn_ok;
  logic             zero;

  if (LANES == 1) begin : g_one
    assign turn_ok = lane_free[0];
    assign take[0] = vec_take;
  end else begin : g_two
    logic turn;

    always_ff @(posedge clk) begin
      if (rst)
        turn <= 1'b0;
      else if (vec_take)
        turn <= !turn;
    end

    assign turn_ok = lane_free[turn] & (phase == turn);
    assign take[0] = vec_take & !turn;
    assign take[1] = vec_take & turn;
  end

  assign vec_take = vec_valid & credit_ok & turn_ok;
  assign credit_take = vec_take;
  assign frame_start = vec_take & vec_sof;
  assign zero = !use_valid | !use_groups[vec_group];

  always_ff @(posedge clk) begin
    if (rst)
      cnt_nogroup <= 1'b0;
    else
      cnt_nogroup <= vec_take & zero;
  end

  // Per-lane vector register and symbol stream
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic         busy;
    logic [3:0]   age;
    logic [167:0] rest;
    logic         emit;

    assign lane_free[n] = !busy | (age == 4'd15);

    // Send s_1 .. s_7 at the odd ages 1 .. 13, so each is valid one cycle later
    assign emit = busy & age[0] & (age < 4'd14);

    always_ff @(posedge clk) begin
      if (rst) begin
        busy <= 1'b0;
        age <= '0;
        lane_start[n] <= 1'b0;
        lane_sym_valid[n] <= 1'b0;
      end else begin
        if (take[n]) begin
          busy <= 1'b1;
          age <= '0;
        end else if (busy) begin
          age <= age + 4'd1;
          if (age == 4'd15)
            busy <= 1'b0;
        end
        lane_start[n] <= take[n];
        lane_sym_valid[n] <= take[n] | emit;
      end
    end

    always_ff @(posedge clk) begin
      if (take[n]) begin
        rest <= vec_data[191:24];
        lane_sym[n*24 +: 24] <= vec_data[23:0];
        lane_set[n] <= use_set;
        lane_group[n*4 +: 4] <= vec_group;
        lane_zero[n] <= zero;
        lane_sof[n] <= vec_sof;
        lane_eof[n] <= vec_eof;
      end else if (emit) begin
        lane_sym[n*24 +: 24] <= rest[age[3:1]*24 +: 24];
      end
    end
  end

endmodule
