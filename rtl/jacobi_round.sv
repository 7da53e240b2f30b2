// Round half up, arithmetic shift right and saturation to a Q2.5 code or an unsigned byte
module jacobi_round (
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
  logic signed [10:0] rounded;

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
    rounded = clamped + 11'(round_up);

    if (unsigned_result) begin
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
