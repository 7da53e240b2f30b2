// Tracking step of one real or imaginary part of the channel
module tracker_element (
  input  logic [7:0] channel,
  input  logic [7:0] estimate,
  input  logic [2:0] shift,
  input  logic       first,
  output logic [7:0] updated
);

  logic signed [8:0] difference;
  assign difference = $signed({estimate[7], estimate}) - $signed({channel[7], channel});

  // round half up before the shift
  logic [9:0]        half;
  logic signed [9:0] biased;
  logic signed [9:0] shifted;

  assign half = (shift == 3'd0) ? 10'd0 : (10'd1 << (shift - 3'd1));
  assign biased = $signed({difference[8], difference}) + $signed(half);
  assign shifted = biased >>> shift;

  // A rounded step of zero still moves one LSB toward the estimate, which removes the dead zone.
  logic       stalled;
  logic [7:0] step;

  assign stalled = (shifted == 10'sd0) & (difference != 9'sd0);
  assign step = stalled ? {{7{difference[8]}}, 1'b1} : shifted[7:0];

  assign updated = first ? estimate : channel + step;

endmodule
