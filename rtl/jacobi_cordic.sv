// Vectoring CORDIC: a pre-rotation cycle, then one iteration a cycle, angles in units of pi/2^14
module jacobi_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [21:0] load_x,
  input  logic signed [21:0] load_y,
  output logic signed [21:0] magnitude,
  output logic signed [15:0] angle
);

  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [15:0] z;
  logic               rotating;
  logic [3:0]         iteration;
  logic               active;

  assign active = (iteration != 4'd12);

  // Each shifter has its own copy of the iteration count, so that no count bit drives both
  // 22-bit shifters and the arctangent table through one buffer tree.
  logic [3:0] x_shift;
  logic [3:0] y_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= 1'b0;
      iteration <= 4'd12;
      x_shift <= 4'd12;
      y_shift <= 4'd12;
    end else if (load) begin
      rotating <= 1'b1;
      iteration <= 4'd12;
      x_shift <= 4'd12;
      y_shift <= 4'd12;
    end else if (rotating) begin
      rotating <= 1'b0;
      iteration <= 4'd0;
      x_shift <= 4'd0;
      y_shift <= 4'd0;
    end else if (active) begin
      iteration <= iteration + 4'd1;
      x_shift <= x_shift + 4'd1;
      y_shift <= y_shift + 4'd1;
    end
  end

  // arctangent of 2^-i
  logic signed [15:0] step_angle;

  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'sd4096;
      4'd1:    step_angle = 16'sd2418;
      4'd2:    step_angle = 16'sd1278;
      4'd3:    step_angle = 16'sd649;
      4'd4:    step_angle = 16'sd326;
      4'd5:    step_angle = 16'sd163;
      4'd6:    step_angle = 16'sd81;
      4'd7:    step_angle = 16'sd41;
      4'd8:    step_angle = 16'sd20;
      4'd9:    step_angle = 16'sd10;
      4'd10:   step_angle = 16'sd5;
      default: step_angle = 16'sd3;
    endcase
  end

  // Rotate toward the x axis. Both directions are added side by side and the sign of y picks
  // one at the end, so the sign's wide fanout does not wait for the shifters.
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic               clockwise;
  logic signed [21:0] x_clockwise;
  logic signed [21:0] x_counterclockwise;
  logic signed [21:0] y_clockwise;
  logic signed [21:0] y_counterclockwise;

  assign x_shifted = x >>> x_shift;
  assign y_shifted = y >>> y_shift;
  assign clockwise = ~y[21];
  assign x_clockwise = x + y_shifted;
  assign x_counterclockwise = x - y_shifted;
  assign y_clockwise = y - x_shifted;
  assign y_counterclockwise = y + x_shifted;

  // load, pre-rotation by pi into the right half plane, then the iterations
  always_ff @(posedge clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      z <= 16'sd0;
    end else if (rotating) begin
      if (x[21]) begin
        x <= -x;
        y <= -y;
        z <= 16'sd16384;
      end
    end else if (active) begin
      x <= clockwise ? x_clockwise : x_counterclockwise;
      y <= clockwise ? y_clockwise : y_counterclockwise;
      z <= clockwise ? z + step_angle : z - step_angle;
    end
  end

  assign magnitude = x;
  assign angle = z;

endmodule
