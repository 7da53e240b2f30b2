// Norm registers of jacobi_engine between an extra load and the next load at TO_NORM
module norm_window_check #(
  parameter logic [4:0] EXTRA_TARGET = 5'd0,
  parameter logic [4:0] NORM_TARGET  = 5'd0
) (
  input  logic        clk,
  input  logic [4:0]  finish_target,
  input  logic        lane_from_row_one,
  input  logic        lane_loading,
  input  logic        normalize_norm,
  input  logic        divide_second,
  input  logic        result_valid,
  input  logic [23:0] norm_value,
  input  logic [4:0]  norm_zeros,
  input  logic [4:0]  row_one_shift,
  input  logic [7:0]  scale0,
  input  logic [4:0]  lane_shift,
  input  logic [10:0] held_clamped,
  input  logic        held_round_up,
  input  logic [15:0] result_scales
);

  // Written as XOR so that Yosys does not share the comparison with the gate enable, which the
  // mutant changes.
  logic extra_load;
  logic norm_load;

  assign extra_load = ~|(finish_target ^ EXTRA_TARGET);
  assign norm_load = ~|(finish_target ^ NORM_TARGET);

  // After an extra load the norm registers may differ until TO_NORM loads them again.
  // lane_shift takes row_one_shift in most cycles, and the first stage of the rounding lane
  // takes lane_shift one cycle later.
  logic norm_open = 1'b0;
  logic lane_open = 1'b0;
  logic held_open = 1'b0;

  always_ff @(posedge clk) begin
    norm_open <= (norm_open | extra_load) & ~norm_load;
    lane_open <= norm_open & lane_from_row_one;
    held_open <= lane_open;
  end

  // no reader while open
  always_comb begin
    if (norm_open) begin
      assert (!normalize_norm);
      assert (!divide_second);
      assert (!result_valid);
    end
    if (held_open) begin
      assert (!lane_loading);
    end
  end

  always_comb begin
    cover (norm_open && norm_load);
  end

  // What the miter compares. Nothing else reads these, so they are kept through opt_clean.
  (* keep *) logic [23:0] norm_value_seen;
  (* keep *) logic [4:0]  norm_zeros_seen;
  (* keep *) logic [4:0]  row_one_shift_seen;
  (* keep *) logic [7:0]  scale0_seen;
  (* keep *) logic [4:0]  lane_shift_seen;
  (* keep *) logic [10:0] held_clamped_seen;
  (* keep *) logic        held_round_up_seen;
  (* keep *) logic [15:0] result_scales_seen;

  assign norm_value_seen = norm_open ? 24'd0 : norm_value;
  assign norm_zeros_seen = norm_open ? 5'd0 : norm_zeros;
  assign row_one_shift_seen = norm_open ? 5'd0 : row_one_shift;
  assign scale0_seen = norm_open ? 8'd0 : scale0;
  assign lane_shift_seen = lane_open ? 5'd0 : lane_shift;
  assign held_clamped_seen = held_open ? 11'd0 : held_clamped;
  assign held_round_up_seen = held_open ? 1'b0 : held_round_up;
  assign result_scales_seen = result_valid ? result_scales : 16'd0;

endmodule

bind jacobi_engine norm_window_check #(
  .EXTRA_TARGET (TO_G0),
  .NORM_TARGET  (TO_NORM)
) u_norm_window_check (
  .clk               (clk),
  .finish_target     (finish_target),
  .lane_from_row_one (!(sum_target == TO_SCALE1 || (sum_target >= TO_W4 && sum_target <= TO_W7))),
  .lane_loading      (lane_target != KEEP),
  .normalize_norm    (normalize_norm),
  .divide_second     (divide_second),
  .result_valid      (result_valid),
  .norm_value        (norm_value),
  .norm_zeros        (norm_zeros),
  .row_one_shift     (row_one_shift),
  .scale0            (scale0),
  .lane_shift        (lane_shift),
  .held_clamped      (u_lane.held_clamped),
  .held_round_up     (u_lane.held_round_up),
  .result_scales     (result_scales)
);
