// Engine array at three engines with every input free, reset in the first cycle
module jacobi_array_index (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        job_valid,
  input  logic [1:0]  job_slot,
  input  logic [7:0]  job_group,
  input  logic [1:0]  job_book,
  input  logic        t_read_data_valid,
  input  logic [63:0] t_read_data,
  input  logic        quantize_ready,
  input  logic        precoder_valid,
  input  logic [2:0]  precoder_tag,
  input  logic [63:0] precoder_matrix,
  input  logic        w_write_ready
);

  logic        job_ready;
  logic        result_done;
  logic [15:0] result_cycles;
  logic        t_read_valid;
  logic [1:0]  t_read_slot;
  logic [7:0]  t_read_group;
  logic        quantize_valid;
  logic [1:0]  quantize_slot;
  logic [7:0]  quantize_group;
  logic [1:0]  quantize_book;
  logic [5:0]  quantize_index;
  logic [2:0]  quantize_tag;
  logic        w_write_valid;
  logic [1:0]  w_write_slot;
  logic [7:0]  w_write_group;
  logic [63:0] w_write_matrix;
  logic [15:0] w_write_scales;

  jacobi_array #(
    .NUM_ENGINES (3)
  ) u_jacobi_array (.*);

  // reset in the first cycle
  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
  end

endmodule
