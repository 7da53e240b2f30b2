// Round half up, arithmetic shift right and saturation to a Q2.5 code or an unsigned byte
module jacobi_round (
  input  logic signed [24:0] value,
  input  logic [4:0]         shift,
  input  logic               unsigned_result,
  output logic [7:0]         result
);

  logic signed [25:0] half;
  logic signed [25:0] shifted;
  logic signed [25:0] low;
  logic signed [25:0] high;

  always_comb begin
    half = (shift == 5'd0) ? 26'sd0 : (26'sd1 <<< (shift - 5'd1));
    shifted = (26'(value) + half) >>> shift;
    low = unsigned_result ? 26'sd0 : -26'sd128;
    high = unsigned_result ? 26'sd255 : 26'sd127;
    if (shifted > high) begin
      result = high[7:0];
    end else if (shifted < low) begin
      result = low[7:0];
    end else begin
      result = shifted[7:0];
    end
  end

endmodule
