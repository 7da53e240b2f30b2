// Combining multiply and sums on shared multipliers, one row of W per cycle.
// The samples hold for two cycles while the row register brings the top row of W and then the
// bottom row, so every multiplier works twice per tone. Each weight is split into
// its unsigned lower and signed upper nibble, and the first stage registers the real and
// imaginary terms of each branch for both halves. The second stage adds them with the rounding
// constant, so the sum register holds stream 0 after the first row and stream 1 after the
// second, and a copy keeps stream 0.
module combiner_multiply (
  input  logic        clk,
  input  logic [31:0] row,
  input  logic [47:0] samples,
  output logic [33:0] stream_0,
  output logic [33:0] stream_1
);

  // terms of each branch, lower and upper weight nibbles apart
  logic signed [16:0] real_lower [2];
  logic signed [16:0] real_upper [2];
  logic signed [16:0] imaginary_lower [2];
  logic signed [16:0] imaginary_upper [2];

  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    // nibble products, indexed by the real or imaginary part of weight and sample
    logic signed [16:0] lower_product [2][2];
    logic signed [16:0] upper_product [2][2];

    for (genvar part = 0; part < 2; part++) begin : g_weight_part
      for (genvar operand = 0; operand < 2; operand++) begin : g_sample_part
        logic        [7:0]  bits;
        logic signed [16:0] value;
        logic signed [16:0] gated [8];

        assign bits = row[8*(2*branch + part) +: 8];
        assign value = 17'($signed(samples[12*(2*branch + operand) +: 12]));

        for (genvar position = 0; position < 8; position++) begin : g_bit
          assign gated[position] = bits[position] ? value <<< (position % 4) : 17'sd0;
        end

        // The upper nibble is signed, so its top bit counts negative.
        assign lower_product[part][operand] = gated[0] + gated[1] + gated[2] + gated[3];
        assign upper_product[part][operand] = gated[4] + gated[5] + gated[6] - gated[7];
      end
    end

    always_ff @(posedge clk) begin
      real_lower[branch] <= lower_product[0][0] - lower_product[1][1];
      real_upper[branch] <= upper_product[0][0] - upper_product[1][1];
      imaginary_lower[branch] <= lower_product[0][1] + lower_product[1][0];
      imaginary_upper[branch] <= upper_product[0][1] + upper_product[1][0];
    end
  end

  // sums at full width with the rounding constant
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  assign sum_re = 22'(real_lower[0]) + 22'(real_lower[1]) + 22'(real_upper[0]) * 22'sd16 + 22'(real_upper[1]) * 22'sd16 + 22'sd16;
  assign sum_im = 22'(imaginary_lower[0]) + 22'(imaginary_lower[1]) + 22'(imaginary_upper[0]) * 22'sd16 + 22'(imaginary_upper[1]) * 22'sd16 + 22'sd16;

  always_ff @(posedge clk) begin
    stream_1 <= {sum_im[21:5], sum_re[21:5]};
    stream_0 <= stream_1;
  end

endmodule
