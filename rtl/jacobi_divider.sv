// Reciprocal floor((2^22 - 1) / divisor) by restoring division, two quotient bits a cycle
module jacobi_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] divisor,
  output logic [10:0] quotient
);

  logic [11:0] held_divisor;
  logic [13:0] triple_divisor;
  logic [11:0] remainder;
  logic [11:0] bits;
  logic [2:0]  count;

  // The numerator is all ones, so every step brings in a one. Its top ten bits are
  // already the starting remainder (1023), which is below any normalized divisor.
  // Both quotient bits of a step are found at once: the four differences 2r+1-d, 4r+3-d,
  // 4r+3-2d and 4r+3-3d are formed side by side and the signs pick the new remainder.
  logic [14:0] first_difference;
  logic [14:0] once_difference;
  logic [14:0] twice_difference;
  logic [14:0] thrice_difference;
  logic [13:0] shifted;
  logic        first_bit;
  logic        second_bit;
  logic [11:0] next_remainder;

  always_comb begin
    shifted = {remainder, 2'b11};
    first_difference = {2'b00, remainder, 1'b1} - {3'b000, held_divisor};
    once_difference = {1'b0, shifted} - {3'b000, held_divisor};
    twice_difference = {1'b0, shifted} - {2'b00, held_divisor, 1'b0};
    thrice_difference = {1'b0, shifted} - {1'b0, triple_divisor};
    first_bit = ~first_difference[14];
    if (first_bit) begin
      second_bit = ~thrice_difference[14];
      next_remainder = second_bit ? thrice_difference[11:0] : twice_difference[11:0];
    end else begin
      second_bit = ~once_difference[14];
      next_remainder = second_bit ? once_difference[11:0] : shifted[11:0];
    end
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
      triple_divisor <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      remainder <= 12'd1023;
      bits <= 12'd0;
    end else if (count != 3'd0) begin
      remainder <= next_remainder;
      bits <= {bits[9:0], first_bit, second_bit};
    end
  end

  assign quotient = bits[10:0];

endmodule
