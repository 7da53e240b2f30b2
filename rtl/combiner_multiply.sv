// Combining multiply and sums on shared multipliers, one row of W per cycle.
// The samples hold for two cycles while the row register brings the top row of W and then the
// bottom row, so every multiplier works twice per tone. Each weight bit gates a shifted sample,
// and the first stage reduces the 32 terms of the real and of the imaginary sum, with the
// rounding constant, through six levels of carry-save adders to four registered vectors. The
// second stage adds those, so the sum register holds stream 0 after the first row and stream 1
// after the second, and a copy keeps stream 0.
module combiner_multiply (
  input  logic        clk,
  input  logic [31:0] row,
  input  logic [47:0] samples,
  output logic [33:0] stream_0,
  output logic [33:0] stream_1
);

  localparam int TERMS = 33;
  localparam int LEVELS = 6;

  function automatic int level_size(input int level);
    int size;
    size = TERMS;
    for (int index = 0; index < level; index++) begin
      size = 2 * (size / 3) + size % 3;
    end
    return size;
  endfunction

  localparam int REDUCED = level_size(LEVELS);

  // Every vector is 22 bits wide and wraps, which is exact because the complete sum fits in 22
  // bits. Index [0] is the real sum, [1] the imaginary sum.
  logic [21:0] vector [2][LEVELS + 1][TERMS];

  // gated terms
  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    logic [7:0]  weight_re;
    logic [7:0]  weight_im;
    logic [21:0] sample_re;
    logic [21:0] sample_im;

    assign weight_re = row[16*branch +: 8];
    assign weight_im = row[16*branch + 8 +: 8];
    assign sample_re = 22'($signed(samples[24*branch +: 12]));
    assign sample_im = 22'($signed(samples[24*branch + 12 +: 12]));

    for (genvar position = 0; position < 8; position++) begin : g_bit
      localparam int INDEX = 16*branch + 2*position;

      logic [21:0] re_times_re;
      logic [21:0] im_times_im;
      logic [21:0] re_times_im;
      logic [21:0] im_times_re;

      assign re_times_re = weight_re[position] ? sample_re << position : 22'd0;
      assign im_times_im = weight_im[position] ? sample_im << position : 22'd0;
      assign re_times_im = weight_re[position] ? sample_im << position : 22'd0;
      assign im_times_re = weight_im[position] ? sample_re << position : 22'd0;

      // A subtracted term enters inverted. The ones that complete its two's complement sit in
      // the constant below, and the weight's sign bit turns the sign of its term around.
      if (position < 7) begin : g_magnitude
        assign vector[0][0][INDEX] = re_times_re;
        assign vector[0][0][INDEX + 1] = ~im_times_im;
        assign vector[1][0][INDEX] = re_times_im;
        assign vector[1][0][INDEX + 1] = im_times_re;
      end else begin : g_sign
        assign vector[0][0][INDEX] = ~re_times_re;
        assign vector[0][0][INDEX + 1] = im_times_im;
        assign vector[1][0][INDEX] = ~re_times_im;
        assign vector[1][0][INDEX + 1] = ~im_times_re;
      end
    end
  end

  // Rounding 16 plus one for each inverted term: 16 of them in the real sum, 4 in the imaginary.
  assign vector[0][0][TERMS - 1] = 22'd32;
  assign vector[1][0][TERMS - 1] = 22'd20;

  // carry-save levels
  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int SIZE = level_size(level);
      localparam int GROUPS = SIZE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [21:0] first;
        logic [21:0] second;
        logic [21:0] third;

        assign first = vector[part][level][3*group];
        assign second = vector[part][level][3*group + 1];
        assign third = vector[part][level][3*group + 2];
        assign vector[part][level + 1][2*group] = first ^ second ^ third;
        assign vector[part][level + 1][2*group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < SIZE % 3; rest++) begin : g_rest
        assign vector[part][level + 1][2*GROUPS + rest] = vector[part][level][3*GROUPS + rest];
      end
    end
  end

  logic [21:0] reduced [2][REDUCED];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int index = 0; index < REDUCED; index++) begin
        reduced[part][index] <= vector[part][LEVELS][index];
      end
    end
  end

  // sums
  logic [21:0] sum_re;
  logic [21:0] sum_im;

  assign sum_re = reduced[0][0] + reduced[0][1] + reduced[0][2] + reduced[0][3];
  assign sum_im = reduced[1][0] + reduced[1][1] + reduced[1][2] + reduced[1][3];

  always_ff @(posedge clk) begin
    stream_1 <= {sum_im[21:5], sum_re[21:5]};
    stream_0 <= stream_1;
  end

endmodule
