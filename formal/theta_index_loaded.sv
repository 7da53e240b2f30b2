// Set by a load that the CORDIC takes, cleared by reset and by a load during the iterations
module theta_index_loaded (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic iterating,
  output logic loaded
);

  logic taken = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (load) begin
      taken <= !iterating;
    end
  end

  assign loaded = taken;

endmodule
