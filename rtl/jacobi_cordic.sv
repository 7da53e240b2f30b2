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

  // Rotate toward the x axis. Both adders are carry-select so that the shifter and the add
  // fit one cycle.
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic               clockwise;
  logic [21:0]        x_next;
  logic [21:0]        y_next;

  assign x_shifted = x >>> x_shift;
  assign y_shifted = y >>> y_shift;
  assign clockwise = ~y[21];

  function automatic logic [21:0] add_or_subtract(input logic [21:0] a, input logic [21:0] b, input logic subtract);
    logic [21:0] operand;
    logic [11:0] low;
    logic [10:0] high_without_carry;
    logic [10:0] high_with_carry;
    operand = subtract ? ~b : b;
    low = {1'b0, a[10:0]} + {1'b0, operand[10:0]} + {11'd0, subtract};
    high_without_carry = a[21:11] + operand[21:11];
    high_with_carry = a[21:11] + operand[21:11] + 11'd1;
    return {low[11] ? high_with_carry : high_without_carry, low[10:0]};
  endfunction

  assign x_next = add_or_subtract(x, y_shifted, ~clockwise);
  assign y_next = add_or_subtract(y, x_shifted, clockwise);

  // The iterations are tested first so that the adders feed the last multiplexer in front of
  // the registers. A load never comes while the iterations run.
  logic iterating;

  assign iterating = active & ~rotating;

  always_ff @(posedge clk) begin
    if (iterating) begin
      x <= x_next;
      y <= y_next;
      z <= clockwise ? z + step_angle : z - step_angle;
    end else if (load) begin
      x <= load_x;
      y <= load_y;
      z <= 16'sd0;
    end else if (rotating) begin
      if (x[21]) begin
        x <= -x;
        y <= -y;
        z <= 16'sd16384;
      end
    end
  end

  assign magnitude = x;
  assign angle = z;

endmodule
