// Clock and reset order at the solver's step resolution
module w_write_valid_reset_timing (
  input  wire clk,
  input  wire rst_n,
  output wire edge_in_reset,
  output reg  initial_step
);

  reg clk_before;
  reg rst_n_before;
  reg edge_in_reset_before;

  initial initial_step = 1'b1;

  always @($global_clock) begin
    initial_step <= 1'b0;
    clk_before <= clk;
    rst_n_before <= rst_n;
    edge_in_reset_before <= edge_in_reset;
  end

  // rising clock edge with the reset low on both sides
  assign edge_in_reset = !rst_n && !rst_n_before && (edge_in_reset_before || (clk && !clk_before));

  // The core reset is released only after a clock edge inside it.
  always @* begin
    if (rst_n && !rst_n_before) begin
      assume (edge_in_reset_before);
    end
  end

endmodule
