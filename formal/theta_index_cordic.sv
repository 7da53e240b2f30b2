// After a load that the CORDIC takes, the angle is the pre-rotation plus one signed arctangent
// for each iteration so far, and every final angle gives the same feedback index with the
// stuck bit. The inputs of jacobi_cordic and its start state are free.
module theta_index_cordic (
  input logic               clk,
  input logic               rst_n,
  input logic               load,
  input logic               rotating,
  input logic               iterating,
  input logic               clockwise,
  input logic               x_negative,
  input logic [3:0]         iteration,
  input logic signed [15:0] angle
);

  localparam logic signed [15:0] ARCTANGENT [12] = '{
    16'sd4096, 16'sd2418, 16'sd1278, 16'sd649, 16'sd326, 16'sd163,
    16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5, 16'sd3
  };

  function automatic logic signed [15:0] expected(input logic flipped, input logic [11:0] turns,
                                                  input logic [3:0] count);
    logic signed [15:0] sum;
    sum = flipped ? 16'sd16384 : 16'sd0;
    for (int i = 0; i < 12; i++) begin
      if (i < count) begin
        sum = turns[i] ? sum + ARCTANGENT[i] : sum - ARCTANGENT[i];
      end
    end
    return sum;
  endfunction

  logic loaded;

  theta_index_loaded u_loaded (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (load),
    .iterating (iterating),
    .loaded    (loaded)
  );

  // directions taken so far
  logic        flipped;
  logic [11:0] turns;

  always_ff @(posedge clk) begin
    if (iterating) begin
      turns[iteration] <= clockwise;
    end else if (load) begin
      flipped <= 1'b0;
    end else if (rotating) begin
      flipped <= x_negative;
    end
  end

  logic same;

  theta_index_same u_same (
    .angle (angle),
    .same  (same)
  );

  always_comb begin
    if (loaded) begin
      assert (iteration <= 4'd12);
      if (rotating) begin
        assert (iteration == 4'd12);
        assert (angle == 16'sd0);
      end else begin
        assert (angle == expected(flipped, turns, iteration));
      end
      if (!rotating && iteration == 4'd12) begin
        assert (same);
      end
    end
  end

  // a finished run is reachable
  always_comb begin
    cover (loaded && !rotating && iteration == 4'd12);
  end

endmodule

bind jacobi_cordic theta_index_cordic u_theta_index_cordic (
  .clk        (clk),
  .rst_n      (rst_n),
  .load       (load),
  .rotating   (rotating),
  .iterating  (iterating),
  .clockwise  (clockwise),
  .x_negative (x[21]),
  .iteration  (iteration),
  .angle      (z)
);
