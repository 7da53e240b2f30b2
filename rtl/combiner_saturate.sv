// Clamp a rounded 17-bit sum to a 12-bit sample
module combiner_saturate (
  input  logic signed [16:0] value,
  output logic        [11:0] result
);

  logic overflow;
  assign overflow = (value[16:11] != {6{value[16]}});

  assign result = overflow ? {value[16], {11{~value[16]}}} : value[11:0];

endmodule
