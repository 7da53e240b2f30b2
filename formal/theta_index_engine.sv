// The engine captures its feedback index only from a finished CORDIC run. The start is idle,
// as after reset or from all zeros, and the CORDIC may start in any state.
module theta_index_engine (
  input logic       clk,
  input logic       rst_n,
  input logic       idle,
  input logic       pass_one,
  input logic [5:0] step,
  input logic       cordic_load,
  input logic       capture_index,
  input logic       rotating,
  input logic       iterating,
  input logic [3:0] iteration
);

  logic loaded;

  theta_index_loaded u_loaded (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (cordic_load),
    .iterating (iterating),
    .loaded    (loaded)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (idle && !cordic_load && !capture_index);
    end
  end

  // schedule of pass 1
  always_comb begin
    assert (capture_index == (pass_one && step == 6'd40));
    assert (cordic_load == (pass_one && (step == 6'd7 || step == 6'd26)));
    if (pass_one) begin
      assert (step <= 6'd40);
    end
  end

  // CORDIC runs from the loads at steps 7 and 26
  always_comb begin
    if (pass_one && step == 6'd8) begin
      assert (rotating && iteration == 4'd12);
    end
    if (pass_one && step >= 6'd9 && step <= 6'd21) begin
      assert (!rotating && iteration == 4'(step - 6'd9));
    end
    if (pass_one && step >= 6'd21 && step <= 6'd26) begin
      assert (!rotating && iteration == 4'd12);
    end
    if (pass_one && step == 6'd27) begin
      assert (loaded && rotating && iteration == 4'd12);
    end
    if (pass_one && step >= 6'd28 && step <= 6'd40) begin
      assert (loaded && !rotating && iteration == 4'(step - 6'd28));
    end
  end

  always_comb begin
    if (capture_index) begin
      assert (loaded && !rotating && iteration == 4'd12);
    end
  end

  // the capture is reachable
  always_comb begin
    cover (capture_index);
  end

endmodule

bind jacobi_engine theta_index_engine u_theta_index_engine (
  .clk           (clk),
  .rst_n         (rst_n),
  .idle          (state == IDLE),
  .pass_one      (state == PASS_ONE),
  .step          (step),
  .cordic_load   (cordic_load),
  .capture_index (capture_index),
  .rotating      (u_cordic.rotating),
  .iterating     (u_cordic.iterating),
  .iteration     (u_cordic.iteration)
);
