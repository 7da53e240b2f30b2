// NUM_ENGINES Jacobi engines behind one job port. A job goes to the lowest free engine, whose
// clock runs only while it holds a job. Engines share the T read port and the quantizer port
// round-robin, and each hands its result to its own one-entry buffer, which the write port
// serves round-robin. result_cycles counts from the job transfer edge to the write edge.
module jacobi_array #(
  parameter int NUM_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [1:0]  job_slot,
  input  logic [7:0]  job_group,
  input  logic [1:0]  job_book,
  output logic        result_done,
  output logic [15:0] result_cycles,

  output logic        t_read_valid,
  output logic [1:0]  t_read_slot,
  output logic [7:0]  t_read_group,
  input  logic        t_read_data_valid,
  input  logic [63:0] t_read_data,

  output logic        quantize_valid,
  input  logic        quantize_ready,
  output logic [1:0]  quantize_slot,
  output logic [7:0]  quantize_group,
  output logic [1:0]  quantize_book,
  output logic [5:0]  quantize_index,
  output logic [2:0]  quantize_tag,
  input  logic        precoder_valid,
  input  logic [2:0]  precoder_tag,
  input  logic [63:0] precoder_matrix,

  output logic        w_write_valid,
  input  logic        w_write_ready,
  output logic [1:0]  w_write_slot,
  output logic [7:0]  w_write_group,
  output logic [63:0] w_write_matrix,
  output logic [15:0] w_write_scales
);

  localparam int N = NUM_ENGINES;

  // first requester at or after the pointer, in round-robin order
  function automatic logic [2:0] next_in_turn(input logic [N-1:0] requests, input logic [2:0] pointer);
    logic [2:0] choice;
    logic       found;
    choice = pointer;
    found = 1'b0;
    for (int offset = 0; offset < N; offset++) begin
      int candidate;
      candidate = (int'(pointer) + offset) % N;
      if (!found && requests[candidate]) begin
        choice = 3'(candidate);
        found = 1'b1;
      end
    end
    return choice;
  endfunction

  function automatic logic [2:0] following(input logic [2:0] engine);
    return (int'(engine) == N - 1) ? 3'd0 : engine + 3'd1;
  endfunction

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // engine ports
  logic [N-1:0] busy;
  logic [N-1:0] engine_clock;
  logic [N-1:0] t_request;
  logic [N-1:0] t_grant;
  logic [N-1:0] t_data_valid;
  logic [N-1:0] q_request;
  logic [N-1:0] q_grant;
  logic [N-1:0] q_response_valid;
  logic [5:0]   q_index [N];
  logic [N-1:0] result_valid;
  logic [N-1:0] result_ready;
  logic [63:0]  result_matrix [N];
  logic [15:0]  result_scales [N];

  // job registers and cycle counts
  logic [1:0]  engine_slot [N];
  logic [7:0]  engine_group [N];
  logic [1:0]  engine_book [N];
  logic [15:0] engine_cycles [N];

  // result buffers
  logic [N-1:0] buffer_full;
  logic [1:0]   buffer_slot [N];
  logic [7:0]   buffer_group [N];
  logic [63:0]  buffer_matrix [N];
  logic [15:0]  buffer_scales [N];
  logic [15:0]  buffer_cycles [N];

  for (genvar e = 0; e < N; e++) begin : g_engine
    clock_gate u_gate (
      .clk         (clk),
      .enable      (busy[e]),
      .scan_enable (scan_en),
      .gated_clk   (engine_clock[e])
    );

    jacobi_engine u_engine (
      .clk               (engine_clock[e]),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .start             (busy[e]),
      .t_request         (t_request[e]),
      .t_grant           (t_grant[e]),
      .t_data_valid      (t_data_valid[e]),
      .t_data            (t_read_data),
      .q_request         (q_request[e]),
      .q_index           (q_index[e]),
      .q_grant           (q_grant[e]),
      .q_response_valid  (q_response_valid[e]),
      .q_response_matrix (precoder_matrix),
      .result_valid      (result_valid[e]),
      .result_ready      (result_ready[e]),
      .result_matrix     (result_matrix[e]),
      .result_scales     (result_scales[e])
    );
  end

  // job dispatch to the lowest free engine
  logic [2:0] free_engine;
  logic       job_accept;

  always_comb begin
    free_engine = 3'd0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_engine = 3'(e);
      end
    end
  end

  assign job_ready = running & ~(&busy);
  assign job_accept = job_valid & job_ready;
  assign result_ready = ~buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (job_accept && free_engine == 3'(e)) begin
          busy[e] <= 1'b1;
        end else if (result_valid[e] && result_ready[e]) begin
          busy[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (job_accept && free_engine == 3'(e)) begin
        engine_slot[e] <= job_slot;
        engine_group[e] <= job_group;
        engine_book[e] <= job_book;
        engine_cycles[e] <= 16'd0;
      end else if (busy[e] && engine_cycles[e] != 16'hffff) begin
        engine_cycles[e] <= engine_cycles[e] + 16'd1;
      end
    end
  end

  // T read port: one request a cycle, responses in request order
  logic [2:0] t_pointer;
  logic [2:0] t_winner;
  logic [2:0] t_order [8];
  logic [2:0] t_push;
  logic [2:0] t_pop;

  assign t_winner = next_in_turn(t_request, t_pointer);

  always_comb begin
    for (int e = 0; e < N; e++) begin
      t_grant[e] = (|t_request) && t_winner == 3'(e);
      t_data_valid[e] = t_read_data_valid && t_order[t_pop] == 3'(e);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_pointer <= 3'd0;
      t_read_valid <= 1'b0;
      t_push <= 3'd0;
      t_pop <= 3'd0;
    end else begin
      t_read_valid <= |t_request;
      if (|t_request) begin
        t_pointer <= following(t_winner);
        t_push <= t_push + 3'd1;
      end
      if (t_read_data_valid) begin
        t_pop <= t_pop + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|t_request) begin
      t_read_slot <= engine_slot[t_winner];
      t_read_group <= engine_group[t_winner];
      t_order[t_push] <= t_winner;
    end
  end

  // quantizer port, held until accepted
  logic [2:0] q_pointer;
  logic [2:0] q_winner;
  logic       q_free;

  assign q_winner = next_in_turn(q_request, q_pointer);
  assign q_free = ~quantize_valid | quantize_ready;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      q_grant[e] = q_free && (|q_request) && q_winner == 3'(e);
      q_response_valid[e] = precoder_valid && precoder_tag == 3'(e);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_pointer <= 3'd0;
      quantize_valid <= 1'b0;
    end else if (q_free) begin
      quantize_valid <= |q_request;
      if (|q_request) begin
        q_pointer <= following(q_winner);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (q_free && (|q_request)) begin
      quantize_slot <= engine_slot[q_winner];
      quantize_group <= engine_group[q_winner];
      quantize_book <= engine_book[q_winner];
      quantize_index <= q_index[q_winner];
      quantize_tag <= q_winner;
    end
  end

  // Result buffers and the write port. The valid, slot and group of the buffer in turn are
  // kept in registers of their own, loaded with the values the buffers and the pointer take at
  // the same edge, because the combiner's bank enables follow them within the cycle.
  logic [2:0]   write_select;
  logic         write_transfer;
  logic [N-1:0] buffer_load;
  logic [N-1:0] buffer_full_next;
  logic [2:0]   write_select_next;
  logic [1:0]   head_slot_next;
  logic [7:0]   head_group_next;

  assign w_write_matrix = buffer_matrix[write_select];
  assign w_write_scales = buffer_scales[write_select];
  assign write_transfer = w_write_valid & w_write_ready;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      buffer_load[e] = result_valid[e] & result_ready[e];
      if (buffer_load[e]) begin
        buffer_full_next[e] = 1'b1;
      end else if (write_transfer && write_select == 3'(e)) begin
        buffer_full_next[e] = 1'b0;
      end else begin
        buffer_full_next[e] = buffer_full[e];
      end
    end
    if (!w_write_valid || write_transfer) begin
      write_select_next = next_in_turn(buffer_full, following(write_select));
    end else begin
      write_select_next = write_select;
    end
    if (buffer_load[write_select_next]) begin
      head_slot_next = engine_slot[write_select_next];
      head_group_next = engine_group[write_select_next];
    end else begin
      head_slot_next = buffer_slot[write_select_next];
      head_group_next = buffer_group[write_select_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      write_select <= 3'd0;
      w_write_valid <= 1'b0;
      result_done <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      write_select <= write_select_next;
      w_write_valid <= buffer_full_next[write_select_next];
      result_done <= write_transfer;
    end
  end

  always_ff @(posedge clk) begin
    w_write_slot <= head_slot_next;
    w_write_group <= head_group_next;
  end

  // Each buffer takes its result on a clock of its own, which runs only in the cycle of the load.
  for (genvar e = 0; e < N; e++) begin : g_buffer
    logic        buffer_clk;
    logic [1:0]  slot_held;
    logic [7:0]  group_held;
    logic [63:0] matrix_held;
    logic [15:0] scales_held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[e]),
      .scan_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      slot_held <= engine_slot[e];
      group_held <= engine_group[e];
      matrix_held <= result_matrix[e];
      scales_held <= result_scales[e];
    end

    assign buffer_slot[e] = slot_held;
    assign buffer_group[e] = group_held;
    assign buffer_matrix[e] = matrix_held;
    assign buffer_scales[e] = scales_held;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (result_valid[e] && result_ready[e]) begin
        buffer_cycles[e] <= (engine_cycles[e] == 16'hffff) ? 16'hffff : engine_cycles[e] + 16'd1;
      end else if (buffer_full[e] && buffer_cycles[e] != 16'hffff) begin
        buffer_cycles[e] <= buffer_cycles[e] + 16'd1;
      end
    end
    if (write_transfer) begin
      result_cycles <= (buffer_cycles[write_select] == 16'hffff) ? 16'hffff : buffer_cycles[write_select] + 16'd1;
    end
  end

endmodule
