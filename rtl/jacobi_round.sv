// Round half up, arithmetic shift right and saturation to a Q2.5 code or an unsigned byte, in
// two stages: the shift and the clamp to 11 bits, then the rounding increment and saturation
module jacobi_round (
  input  logic               clk,
  input  logic signed [24:0] value,
  input  logic [4:0]         shift,
  input  logic               unsigned_result,
  output logic [7:0]         result
);

  // Adding half an LSB before the shift equals adding the last bit shifted out after it,
  // which needs only an increment on the clamped quotient.
  logic signed [24:0] quotient;
  logic               round_up;
  logic signed [10:0] clamped;

  always_comb begin
    quotient = value >>> shift;
    round_up = (shift != 5'd0) && value[shift - 5'd1];
    if (quotient > 25'sd511) begin
      clamped = 11'sd511;
    end else if (quotient < -25'sd512) begin
      clamped = -11'sd512;
    end else begin
      clamped = quotient[10:0];
    end
  end

  // shift stage
  logic signed [10:0] held_clamped;
  logic               held_round_up;
  logic               held_unsigned;

  always_ff @(posedge clk) begin
    held_clamped <= clamped;
    held_round_up <= round_up;
    held_unsigned <= unsigned_result;
  end

  // rounding and saturation stage
  logic signed [10:0] rounded;

  always_comb begin
    rounded = held_clamped + 11'(held_round_up);

    if (held_unsigned) begin
      if (rounded > 11'sd255) begin
        result = 8'd255;
      end else if (rounded < 11'sd0) begin
        result = 8'd0;
      end else begin
        result = rounded[7:0];
      end
    end else begin
      if (rounded > 11'sd127) begin
        result = 8'h7f;
      end else if (rounded < -11'sd128) begin
        result = 8'h80;
      end else begin
        result = rounded[7:0];
      end
    end
  end

endmodule
