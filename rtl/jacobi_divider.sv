// Reciprocal floor((2^22 - 1) / divisor) by restoring division, two quotient bits a cycle
module jacobi_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] divisor,
  output logic [10:0] quotient
);

  logic [11:0] held_divisor;
  logic [11:0] remainder;
  logic [11:0] bits;
  logic [2:0]  count;

  // The numerator is all ones, so every step brings in a one. Its top ten bits are
  // already the starting remainder (1023), which is below any normalized divisor.
  logic [12:0] first_trial;
  logic [12:0] first_difference;
  logic [11:0] first_remainder;
  logic        first_bit;
  logic [12:0] second_trial;
  logic [12:0] second_difference;
  logic [11:0] second_remainder;
  logic        second_bit;

  always_comb begin
    first_trial = {remainder, 1'b1};
    first_difference = first_trial - {1'b0, held_divisor};
    first_bit = (first_trial >= {1'b0, held_divisor});
    first_remainder = first_bit ? first_difference[11:0] : first_trial[11:0];

    second_trial = {first_remainder, 1'b1};
    second_difference = second_trial - {1'b0, held_divisor};
    second_bit = (second_trial >= {1'b0, held_divisor});
    second_remainder = second_bit ? second_difference[11:0] : second_trial[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (start) begin
      count <= 3'd6;
    end else if (count != 3'd0) begin
      count <= count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_divisor <= divisor;
      remainder <= 12'd1023;
      bits <= 12'd0;
    end else if (count != 3'd0) begin
      remainder <= second_remainder;
      bits <= {bits[9:0], first_bit, second_bit};
    end
  end

  assign quotient = bits[10:0];

endmodule
