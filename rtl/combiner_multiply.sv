// Combining multiply on eight shared 12x8 multipliers, with rounding and saturation.
// The matrix and samples hold for two cycles: the first computes stream 0 from the top row
// of W, the second stream 1 from the bottom row. The sum register therefore holds stream 0
// after the first product cycle and stream 1 after the second, and a copy keeps stream 0.
module combiner_multiply (
  input  logic        clk,
  input  logic        first_row,
  input  logic [63:0] matrix,
  input  logic [47:0] samples,
  output logic [23:0] stream_0,
  output logic [23:0] stream_1
);

  // row select
  logic signed [7:0] weight [4];

  for (genvar index = 0; index < 4; index++) begin : g_weight
    assign weight[index] = first_row ? matrix[8*index +: 8] : matrix[32 + 8*index +: 8];
  end

  logic signed [11:0] branch_0_re;
  logic signed [11:0] branch_0_im;
  logic signed [11:0] branch_1_re;
  logic signed [11:0] branch_1_im;

  assign branch_0_re = samples[11:0];
  assign branch_0_im = samples[23:12];
  assign branch_1_re = samples[35:24];
  assign branch_1_im = samples[47:36];

  // products
  logic signed [19:0] product [8];

  always_ff @(posedge clk) begin
    product[0] <= weight[0] * branch_0_re;
    product[1] <= weight[1] * branch_0_im;
    product[2] <= weight[0] * branch_0_im;
    product[3] <= weight[1] * branch_0_re;
    product[4] <= weight[2] * branch_1_re;
    product[5] <= weight[3] * branch_1_im;
    product[6] <= weight[2] * branch_1_im;
    product[7] <= weight[3] * branch_1_re;
  end

  // sums at full width
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  assign sum_re = 22'(product[0]) - 22'(product[1]) + 22'(product[4]) - 22'(product[5]) + 22'sd16;
  assign sum_im = 22'(product[2]) + 22'(product[3]) + 22'(product[6]) + 22'(product[7]) + 22'sd16;

  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;

  assign rounded_re = sum_re[21:5];
  assign rounded_im = sum_im[21:5];

  // saturation to 12 bits
  logic [11:0] result_re;
  logic [11:0] result_im;

  combiner_saturate u_saturate_re (
    .value  (rounded_re),
    .result (result_re)
  );

  combiner_saturate u_saturate_im (
    .value  (rounded_im),
    .result (result_im)
  );

  always_ff @(posedge clk) begin
    stream_1 <= {result_im, result_re};
    stream_0 <= stream_1;
  end

endmodule
