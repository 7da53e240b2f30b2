// Vectoring CORDIC, two iterations a cycle, angles in units of pi/2^14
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
  logic [2:0]         pair;

  // arctangent of 2^-i for the even and odd iteration of each pair
  logic signed [15:0] even_angle;
  logic signed [15:0] odd_angle;

  always_comb begin
    case (pair)
      3'd0:    begin even_angle = 16'sd4096; odd_angle = 16'sd2418; end
      3'd1:    begin even_angle = 16'sd1278; odd_angle = 16'sd649;  end
      3'd2:    begin even_angle = 16'sd326;  odd_angle = 16'sd163;  end
      3'd3:    begin even_angle = 16'sd81;   odd_angle = 16'sd41;   end
      3'd4:    begin even_angle = 16'sd20;   odd_angle = 16'sd10;   end
      default: begin even_angle = 16'sd5;    odd_angle = 16'sd3;    end
    endcase
  end

  // first iteration of the pair, shift 2k
  logic [4:0]         even_shift;
  logic signed [21:0] x_even;
  logic signed [21:0] y_even;
  logic signed [15:0] z_even;

  assign even_shift = {1'b0, pair, 1'b0};

  always_comb begin
    if (!y[21]) begin
      x_even = x + (y >>> even_shift);
      y_even = y - (x >>> even_shift);
      z_even = z + even_angle;
    end else begin
      x_even = x - (y >>> even_shift);
      y_even = y + (x >>> even_shift);
      z_even = z - even_angle;
    end
  end

  // second iteration, shift 2k+1
  logic [4:0]         odd_shift;
  logic signed [21:0] x_odd;
  logic signed [21:0] y_odd;
  logic signed [15:0] z_odd;

  assign odd_shift = {1'b0, pair, 1'b1};

  always_comb begin
    if (!y_even[21]) begin
      x_odd = x_even + (y_even >>> odd_shift);
      y_odd = y_even - (x_even >>> odd_shift);
      z_odd = z_even + odd_angle;
    end else begin
      x_odd = x_even - (y_even >>> odd_shift);
      y_odd = y_even + (x_even >>> odd_shift);
      z_odd = z_even - odd_angle;
    end
  end

  // pair counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 3'd6;
    end else if (load) begin
      pair <= 3'd0;
    end else if (pair != 3'd6) begin
      pair <= pair + 3'd1;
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
    end else if (pair != 3'd6) begin
      x <= x_odd;
      y <= y_odd;
      z <= z_odd;
    end
  end

  assign magnitude = x;
  assign angle = z;

endmodule
