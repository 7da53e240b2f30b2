// Tracking step of one real or imaginary part of the channel
module tracker_element (
  input  logic [7:0] channel,
  input  logic [7:0] estimate,
  input  logic [2:0] shift,
  input  logic       first,
  output logic [7:0] updated
);

  logic signed [8:0] difference;
  assign difference = signed'({estimate[7], estimate}) - signed'({channel[7], channel});

  // Rounding by (d + 2^(k-1)) >>> k is done as ((d >>> (k-1)) + 1) >>> 1, which gives the
  // same value and puts an incrementer instead of an adder behind the shifter.
  logic signed [8:0] partial;
  logic signed [9:0] incremented;
  logic [8:0]        rounded;

  assign partial = difference >>> (shift - 3'd1);
  assign incremented = signed'({partial[8], partial}) + 10'sd1;
  assign rounded = (shift == 3'd0) ? difference : incremented[9:1];

  // A rounded step of zero still moves one LSB toward the estimate, which removes the dead zone.
  logic settled;
  logic stalled;
  logic [7:0] step;

  assign settled = (&partial) | ~(|partial);
  assign stalled = (shift != 3'd0) & settled & (difference != 9'sd0);
  assign step = stalled ? {{7{difference[8]}}, 1'b1} : rounded[7:0];

  assign updated = first ? estimate : channel + step;

endmodule
