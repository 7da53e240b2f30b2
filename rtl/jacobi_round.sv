// Round half up, arithmetic shift right and saturation to a Q2.5 code
module jacobi_round (
  input  logic signed [24:0] value,
  input  logic [4:0]         shift,
  output logic signed [7:0]  result
);

  logic signed [25:0] half;
  logic signed [25:0] shifted;

  always_comb begin
    half = (shift == 5'd0) ? 26'sd0 : (26'sd1 <<< (shift - 5'd1));
    shifted = (value + half) >>> shift;
    if (shifted > 26'sd127) begin
      result = 8'sd127;
    end else if (shifted < -26'sd128) begin
      result = -8'sd128;
    end else begin
      result = shifted[7:0];
    end
  end

endmodule
