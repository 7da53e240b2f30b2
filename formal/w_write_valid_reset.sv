// Engine array beside its copy whose w_write_valid has lost its reset, with shared inputs and
// shared engine outputs
module w_write_valid_reset (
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

  localparam int N = 3;

  // original ports
  logic        original_job_ready;
  logic        original_result_done;
  logic [15:0] original_result_cycles;
  logic        original_t_read_valid;
  logic [1:0]  original_t_read_slot;
  logic [7:0]  original_t_read_group;
  logic        original_quantize_valid;
  logic [1:0]  original_quantize_slot;
  logic [7:0]  original_quantize_group;
  logic [1:0]  original_quantize_book;
  logic [5:0]  original_quantize_index;
  logic [2:0]  original_quantize_tag;
  logic        original_w_write_valid;
  logic [1:0]  original_w_write_slot;
  logic [7:0]  original_w_write_group;
  logic [63:0] original_w_write_matrix;
  logic [15:0] original_w_write_scales;

  // mutant ports
  logic        mutant_job_ready;
  logic        mutant_result_done;
  logic [15:0] mutant_result_cycles;
  logic        mutant_t_read_valid;
  logic [1:0]  mutant_t_read_slot;
  logic [7:0]  mutant_t_read_group;
  logic        mutant_quantize_valid;
  logic [1:0]  mutant_quantize_slot;
  logic [7:0]  mutant_quantize_group;
  logic [1:0]  mutant_quantize_book;
  logic [5:0]  mutant_quantize_index;
  logic [2:0]  mutant_quantize_tag;
  logic        mutant_w_write_valid;
  logic [1:0]  mutant_w_write_slot;
  logic [7:0]  mutant_w_write_group;
  logic [63:0] mutant_w_write_matrix;
  logic [15:0] mutant_w_write_scales;

  jacobi_array #(
    .NUM_ENGINES (N)
  ) original (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (original_job_ready),
    .job_slot          (job_slot),
    .job_group         (job_group),
    .job_book          (job_book),
    .result_done       (original_result_done),
    .result_cycles     (original_result_cycles),
    .t_read_valid      (original_t_read_valid),
    .t_read_slot       (original_t_read_slot),
    .t_read_group      (original_t_read_group),
    .t_read_data_valid (t_read_data_valid),
    .t_read_data       (t_read_data),
    .quantize_valid    (original_quantize_valid),
    .quantize_ready    (quantize_ready),
    .quantize_slot     (original_quantize_slot),
    .quantize_group    (original_quantize_group),
    .quantize_book     (original_quantize_book),
    .quantize_index    (original_quantize_index),
    .quantize_tag      (original_quantize_tag),
    .precoder_valid    (precoder_valid),
    .precoder_tag      (precoder_tag),
    .precoder_matrix   (precoder_matrix),
    .w_write_valid     (original_w_write_valid),
    .w_write_ready     (w_write_ready),
    .w_write_slot      (original_w_write_slot),
    .w_write_group     (original_w_write_group),
    .w_write_matrix    (original_w_write_matrix),
    .w_write_scales    (original_w_write_scales)
  );

  jacobi_array_mutant #(
    .NUM_ENGINES (N)
  ) mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (mutant_job_ready),
    .job_slot          (job_slot),
    .job_group         (job_group),
    .job_book          (job_book),
    .result_done       (mutant_result_done),
    .result_cycles     (mutant_result_cycles),
    .t_read_valid      (mutant_t_read_valid),
    .t_read_slot       (mutant_t_read_slot),
    .t_read_group      (mutant_t_read_group),
    .t_read_data_valid (t_read_data_valid),
    .t_read_data       (t_read_data),
    .quantize_valid    (mutant_quantize_valid),
    .quantize_ready    (quantize_ready),
    .quantize_slot     (mutant_quantize_slot),
    .quantize_group    (mutant_quantize_group),
    .quantize_book     (mutant_quantize_book),
    .quantize_index    (mutant_quantize_index),
    .quantize_tag      (mutant_quantize_tag),
    .precoder_valid    (precoder_valid),
    .precoder_tag      (precoder_tag),
    .precoder_matrix   (precoder_matrix),
    .w_write_valid     (mutant_w_write_valid),
    .w_write_ready     (w_write_ready),
    .w_write_slot      (mutant_w_write_slot),
    .w_write_group     (mutant_w_write_group),
    .w_write_matrix    (mutant_w_write_matrix),
    .w_write_scales    (mutant_w_write_scales)
  );

  logic edge_in_reset;
  logic initial_step;

  w_write_valid_reset_timing u_timing (
    .clk           (clk),
    .rst_n         (rst_n),
    .edge_in_reset (edge_in_reset),
    .initial_step  (initial_step)
  );

  // Write grant of the combiner banks, which is cleared by the same reset and set at the
  // first edge after it. The combiner takes nothing while it is low.
  logic write_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_allowed <= 1'b0;
    end else begin
      write_allowed <= 1'b1;
    end
  end

  // registers that never differ
  logic state_equal;

  always @(*) begin
    state_equal = original.running == mutant.running
      && original.busy == mutant.busy
      && original.t_pointer == mutant.t_pointer
      && original.t_read_valid == mutant.t_read_valid
      && original.t_push == mutant.t_push
      && original.t_pop == mutant.t_pop
      && original.t_read_slot == mutant.t_read_slot
      && original.t_read_group == mutant.t_read_group
      && original.q_pointer == mutant.q_pointer
      && original.quantize_valid == mutant.quantize_valid
      && original.quantize_slot == mutant.quantize_slot
      && original.quantize_group == mutant.quantize_group
      && original.quantize_book == mutant.quantize_book
      && original.quantize_index == mutant.quantize_index
      && original.quantize_tag == mutant.quantize_tag
      && original.buffer_full == mutant.buffer_full
      && original.write_select == mutant.write_select
      && original.result_done == mutant.result_done
      && original.result_cycles == mutant.result_cycles;
    for (int e = 0; e < N; e++) begin
      state_equal = state_equal
        && original.engine_slot[e] == mutant.engine_slot[e]
        && original.engine_group[e] == mutant.engine_group[e]
        && original.engine_book[e] == mutant.engine_book[e]
        && original.engine_cycles[e] == mutant.engine_cycles[e]
        && original.buffer_slot[e] == mutant.buffer_slot[e]
        && original.buffer_group[e] == mutant.buffer_group[e]
        && original.buffer_matrix[e] == mutant.buffer_matrix[e]
        && original.buffer_scales[e] == mutant.buffer_scales[e]
        && original.buffer_cycles[e] == mutant.buffer_cycles[e];
    end
    for (int i = 0; i < 8; i++) begin
      state_equal = state_equal && original.t_order[i] == mutant.t_order[i];
    end
  end

  always @(*) begin
    // same state at the start of the first reset
    if (initial_step) begin
      assume (!rst_n);
      assume (state_equal);
      assume (original.w_write_valid == mutant.w_write_valid);
      assume (original.w_write_slot == mutant.w_write_slot);
      assume (original.w_write_group == mutant.w_write_group);
    end

    // Both copies see one set of engines. Every engine output comes from a register, and the
    // engine inputs are checked equal below.
    assume (original.t_request == mutant.t_request);
    assume (original.q_request == mutant.q_request);
    assume (original.result_valid == mutant.result_valid);
    for (int e = 0; e < N; e++) begin
      assume (original.q_index[e] == mutant.q_index[e]);
      assume (original.result_matrix[e] == mutant.result_matrix[e]);
      assume (original.result_scales[e] == mutant.result_scales[e]);
    end

    // Both copies see one clock for each result buffer. Each gate's enable is result_valid and
    // result_ready of its engine, assumed and asserted equal here.
    assume (original.g_buffer[0].buffer_clk == mutant.g_buffer[0].buffer_clk);
    assume (original.g_buffer[1].buffer_clk == mutant.g_buffer[1].buffer_clk);
    assume (original.g_buffer[2].buffer_clk == mutant.g_buffer[2].buffer_clk);

    // engines in reset, proved by the engine task
    if (!rst_n) begin
      assume (original.result_valid == '0);
    end

    // combiner grant
    if (!write_allowed) begin
      assume (!w_write_ready);
    end

    // engine inputs
    assert (original.busy == mutant.busy);
    assert (original.t_grant == mutant.t_grant);
    assert (original.t_data_valid == mutant.t_data_valid);
    assert (original.q_grant == mutant.q_grant);
    assert (original.q_response_valid == mutant.q_response_valid);
    assert (original.result_ready == mutant.result_ready);
    assert (original.buffer_load == mutant.buffer_load);

    // ports
    assert (original_job_ready == mutant_job_ready);
    assert (original_result_done == mutant_result_done);
    assert (original_result_cycles == mutant_result_cycles);
    assert (original_t_read_valid == mutant_t_read_valid);
    assert (original_t_read_slot == mutant_t_read_slot);
    assert (original_t_read_group == mutant_t_read_group);
    assert (original_quantize_valid == mutant_quantize_valid);
    assert (original_quantize_slot == mutant_quantize_slot);
    assert (original_quantize_group == mutant_quantize_group);
    assert (original_quantize_book == mutant_quantize_book);
    assert (original_quantize_index == mutant_quantize_index);
    assert (original_quantize_tag == mutant_quantize_tag);
    assert (original_w_write_matrix == mutant_w_write_matrix);
    assert (original_w_write_scales == mutant_w_write_scales);

    // The write port may differ only while the combiner takes nothing.
    if (write_allowed) begin
      assert (original_w_write_valid == mutant_w_write_valid);
      assert (original_w_write_slot == mutant_w_write_slot);
      assert (original_w_write_group == mutant_w_write_group);
    end

    // invariants for the induction
    assert (state_equal);
    assert (original.write_select < 3'(N));
    assert (original.t_pointer < 3'(N));
    assert (original.q_pointer < 3'(N));
    if (rst_n || edge_in_reset) begin
      assert (original.w_write_valid == mutant.w_write_valid);
    end
  end

endmodule
