// Whether the feedback index of jacobi_engine keeps its value when bit BIT of the subtracted
// angle is stuck at 1
module theta_index_same #(
  parameter int BIT = 3
) (
  input  logic signed [15:0] angle,
  output logic               same
);

  function automatic logic [2:0] index_of(input logic signed [18:0] theta_sum);
    if (theta_sum[18]) begin
      return 3'd0;
    end else if (theta_sum[17:14] > 4'd7) begin
      return 3'd7;
    end else begin
      return theta_sum[16:14];
    end
  endfunction

  logic signed [15:0] stuck;
  logic signed [18:0] original_sum;
  logic signed [18:0] stuck_sum;

  assign stuck = angle | (16'sd1 <<< BIT);
  // 8 a - a written as 7 a, so that Yosys does not share the subtraction with the engine
  assign original_sum = 19'sd7 * 19'(angle) + 19'sd8192;
  assign stuck_sum = (19'(angle) <<< 3) - 19'(stuck) + 19'sd8192;
  assign same = (index_of(original_sum) == index_of(stuck_sum));

endmodule
