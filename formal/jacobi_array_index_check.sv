// Index range of the engine array's per-engine registers
module jacobi_array_index_check #(
  parameter int NUM_ENGINES = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] t_pointer,
  input logic [2:0] t_winner,
  input logic [2:0] q_pointer,
  input logic [2:0] q_winner,
  input logic [2:0] write_select,
  input logic [2:0] write_select_next
);

  // read selects of engine_slot, engine_group, engine_book, q_index and the result buffers
  always @(posedge clk) begin
    if (rst_n) begin
      assert (int'(t_winner) < NUM_ENGINES)
        else $error("jacobi_array: t_winner %0d with %0d engines", t_winner, NUM_ENGINES);
      assert (int'(q_winner) < NUM_ENGINES)
        else $error("jacobi_array: q_winner %0d with %0d engines", q_winner, NUM_ENGINES);
      assert (int'(write_select) < NUM_ENGINES)
        else $error("jacobi_array: write_select %0d with %0d engines", write_select, NUM_ENGINES);
      assert (int'(write_select_next) < NUM_ENGINES)
        else $error("jacobi_array: write_select_next %0d with %0d engines", write_select_next, NUM_ENGINES);
    end
  end

  // round-robin pointers, which the winners fall back to when nothing requests
  always @(posedge clk) begin
    if (rst_n) begin
      assert (int'(t_pointer) < NUM_ENGINES)
        else $error("jacobi_array: t_pointer %0d with %0d engines", t_pointer, NUM_ENGINES);
      assert (int'(q_pointer) < NUM_ENGINES)
        else $error("jacobi_array: q_pointer %0d with %0d engines", q_pointer, NUM_ENGINES);
    end
  end

endmodule

bind jacobi_array jacobi_array_index_check #(
  .NUM_ENGINES (NUM_ENGINES)
) u_index_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .t_pointer         (t_pointer),
  .t_winner          (t_winner),
  .q_pointer         (q_pointer),
  .q_winner          (q_winner),
  .write_select      (write_select),
  .write_select_next (write_select_next)
);
