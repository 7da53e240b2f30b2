// Vectoring CORDIC, one iteration a cycle, angles in units of pi/2^14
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
  logic [3:0]         iteration;
  logic               active;

  assign active = (iteration != 4'd12);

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

  // rotate toward the x axis
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration <= 4'd12;
    end else if (load) begin
      iteration <= 4'd0;
    end else if (active) begin
      iteration <= iteration + 4'd1;
    end
  end

  // pre-rotation by pi into the right half plane, then the iterations
  always_ff @(posedge clk) begin
    if (load) begin
      if (load_x[21]) begin
        x <= -load_x;
        y <= -load_y;
        z <= 16'sd16384;
      end else begin
        x <= load_x;
        y <= load_y;
        z <= 16'sd0;
      end
    end else if (active) begin
      if (!y[21]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  assign magnitude = x;
  assign angle = z;

endmodule
