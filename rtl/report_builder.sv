// Report builder. Report requests from the decoder and the sequencer wait in a four-entry
// queue and are sent in that order into the transmit FIFO. A feedback report reads all 256
// feedback words, keeps the slot's byte of each and packs four groups into a word; reads run
// ahead only as far as the transmit FIFO has room reserved for the words they will make.
// When the link goes down the queue is emptied and the report in progress runs to its end
// without writing, so that it is never continued after the link comes back.
module report_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_run,

  input  logic        request_push,
  input  logic        request_feedback,
  input  logic [1:0]  request_slot,
  output logic        request_allowed,
  input  logic        slot_completed,
  input  logic [1:0]  completed_slot,
  input  logic        auto_feedback,

  input  logic [31:0] status_word1,
  input  logic [31:0] status_word2,

  output logic        fb_read_valid,
  input  logic        fb_read_ready,
  output logic [7:0]  fb_read_group,
  input  logic        fb_read_data_valid,
  input  logic [31:0] fb_read_data,

  output logic        tx_push,
  output logic [32:0] tx_data,
  input  logic [3:0]  tx_free
);

  localparam logic [3:0] OPCODE_STATUS   = 4'h8;
  localparam logic [3:0] OPCODE_FEEDBACK = 4'h9;

  typedef enum logic [1:0] {
    IDLE,
    STATUS_FIRST,
    STATUS_SECOND,
    FEEDBACK
  } state_t;

  // request queue, one entry is {feedback, slot}

  logic [2:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_full;
  logic       auto_push;
  logic       queue_push;
  logic [2:0] queue_entry;
  logic       queue_pop;
  logic       head_feedback;
  logic [1:0] head_slot;

  assign queue_full      = queue_count == 3'd4;
  assign auto_push       = slot_completed & auto_feedback & link_run;
  assign request_allowed = ~queue_full & ~auto_push & link_run;
  assign queue_push      = (auto_push | request_push) & ~queue_full;
  assign queue_entry     = auto_push ? {1'b1, completed_slot} : {request_feedback, request_slot};
  assign head_feedback   = queue[queue_head][2];
  assign head_slot       = queue[queue_head][1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else if (!link_run) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= queue_entry;
    end
  end

  // report state

  state_t      state;
  logic [1:0]  report_slot;
  logic        discard;
  logic        start_status;
  logic        start_feedback;
  logic [8:0]  groups_issued;
  logic        issue_allowed;
  logic        read_load;
  logic [3:0]  words_reserved;
  logic [31:0] response;
  logic        response_valid;
  logic [7:0]  response_byte;
  logic [1:0]  bytes_packed;
  logic [5:0]  words_packed;
  logic [31:0] packed_word;
  logic        word_complete;

  assign start_status   = (state == IDLE) & (queue_count != 3'd0) & link_run & ~head_feedback & (tx_free >= 4'd3);
  assign start_feedback = (state == IDLE) & (queue_count != 3'd0) & link_run & head_feedback & (tx_free != 4'd0);
  assign queue_pop      = start_status | start_feedback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      report_slot <= 2'd0;
      discard     <= 1'b0;
    end else begin
      if (!link_run) begin
        discard <= 1'b1;
      end else if (queue_pop) begin
        discard <= 1'b0;
      end
      unique case (state)
        IDLE: begin
          if (start_status) begin
            state <= STATUS_FIRST;
          end else if (start_feedback) begin
            state       <= FEEDBACK;
            report_slot <= head_slot;
          end
        end
        STATUS_FIRST: begin
          state <= STATUS_SECOND;
        end
        STATUS_SECOND: begin
          state <= IDLE;
        end
        FEEDBACK: begin
          if (word_complete && (words_packed == 6'd63)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // feedback reads, each group's first read reserves room for the word it starts
  assign issue_allowed = (state == FEEDBACK) & ~groups_issued[8]
                       & ((groups_issued[1:0] != 2'd0) | (words_reserved < tx_free));
  assign read_load     = issue_allowed & (~fb_read_valid | fb_read_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_read_valid <= 1'b0;
      groups_issued <= 9'd0;
    end else begin
      if (start_feedback) begin
        groups_issued <= 9'd0;
      end else if (read_load) begin
        groups_issued <= groups_issued + 9'd1;
      end
      if (read_load) begin
        fb_read_valid <= 1'b1;
      end else if (fb_read_ready) begin
        fb_read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      fb_read_group <= groups_issued[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_reserved <= 4'd0;
    end else begin
      words_reserved <= words_reserved + {3'b000, read_load & (groups_issued[1:0] == 2'd0)} - {3'b000, word_complete};
    end
  end

  // response capture, then the slot's byte lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fb_read_data_valid;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (fb_read_data_valid),
    .scan_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= fb_read_data;
  end

  assign response_byte = {2'b00, response[8*report_slot +: 6]};
  assign word_complete = response_valid & (bytes_packed == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_packed <= 2'd0;
      words_packed <= 6'd0;
    end else if (start_feedback) begin
      bytes_packed <= 2'd0;
      words_packed <= 6'd0;
    end else if (response_valid) begin
      bytes_packed <= bytes_packed + 2'd1;
      if (word_complete) begin
        words_packed <= words_packed + 6'd1;
      end
    end
  end

  // The packing register also holds the second status word, taken in the same cycle as
  // the first one leaves, so both words describe one moment.
  logic packed_clk;

  clock_gate u_packed_gate (
    .clk         (clk),
    .enable      ((state == STATUS_FIRST) | response_valid),
    .scan_enable (scan_en),
    .gated_clk   (packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    if (state == STATUS_FIRST) begin
      packed_word <= status_word2;
    end else begin
      packed_word <= {response_byte, packed_word[31:8]};
    end
  end

  // transmit FIFO writes
  always_comb begin
    tx_push = 1'b0;
    tx_data = {1'b0, packed_word};
    if (start_status) begin
      tx_push = 1'b1;
      tx_data = {1'b1, OPCODE_STATUS, 28'd0};
    end else if (start_feedback) begin
      tx_push = 1'b1;
      tx_data = {1'b1, OPCODE_FEEDBACK, 2'b00, head_slot, 24'd0};
    end else if (state == STATUS_FIRST) begin
      tx_push = 1'b1;
      tx_data = {1'b0, status_word1};
    end else if (state == STATUS_SECOND) begin
      tx_push = 1'b1;
      tx_data = {1'b0, packed_word};
    end else if (word_complete) begin
      tx_push = 1'b1;
      tx_data = {1'b0, response_byte, packed_word[31:8]};
    end
    if (discard && !queue_pop) begin
      tx_push = 1'b0;
    end
  end

endmodule
