// One engine with free inputs: no result is offered while its reset is low
module w_write_valid_reset_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        t_grant,
  input  logic        t_data_valid,
  input  logic [63:0] t_data,
  input  logic        q_grant,
  input  logic        q_response_valid,
  input  logic [63:0] q_response_matrix,
  input  logic        result_ready
);

  logic        t_request;
  logic        q_request;
  logic [5:0]  q_index;
  logic        result_valid;
  logic [63:0] result_matrix;
  logic [15:0] result_scales;

  jacobi_engine u_engine (.*);

  always @(*) begin
    if (!rst_n) begin
      assert (!result_valid);
    end
  end

endmodule
