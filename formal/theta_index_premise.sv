// Assumed in the one-step comparison of the engine with its mutant
module theta_index_premise (
  input logic               capture_index,
  input logic signed [15:0] angle
);

  logic same;

  theta_index_same u_same (
    .angle (angle),
    .same  (same)
  );

  always_comb begin
    if (capture_index) begin
      assume (same);
    end
  end

endmodule

bind jacobi_engine theta_index_premise u_theta_index_premise (
  .capture_index (capture_index),
  .angle         (cordic_angle)
);
