// Configuration-packet decoder. It takes the words of the receive FIFO one at a time,
// executes a packet when its last word arrives and keeps the slot and control registers.
// After a reset, a bad header or a cut packet it drops words until the next header, and
// it counts unknown opcodes, packets cut by a new header and packets with extra words.
module config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic        word_first,
  input  logic [31:0] word_data,
  output logic        word_take,

  output logic [11:0] track_shift,
  output logic [31:0] slot_gain,
  output logic [7:0]  slot_book,
  output logic        tracking_enable,
  output logic        auto_feedback,
  output logic [7:0]  error_count,

  output logic        cb_load_valid,
  input  logic        cb_load_ready,
  output logic [7:0]  cb_load_address,
  output logic [63:0] cb_load_data,

  input  logic        request_allowed,
  output logic        request_push,
  output logic        request_feedback,
  output logic [1:0]  request_slot
);

  localparam logic [3:0] OPCODE_SLOT     = 4'h1;
  localparam logic [3:0] OPCODE_CONTROL  = 4'h2;
  localparam logic [3:0] OPCODE_CODEBOOK = 4'h3;
  localparam logic [3:0] OPCODE_STATUS   = 4'h4;
  localparam logic [3:0] OPCODE_FEEDBACK = 4'h5;

  typedef enum logic [1:0] {
    HUNT,
    DONE,
    ENTRY_LOW,
    ENTRY_HIGH
  } state_t;

  state_t      state;
  logic [7:0]  entry_address;
  logic [7:0]  entries_left;
  logic [31:0] entry_low;

  logic [3:0]  opcode;
  logic [1:0]  header_slot;
  logic        header_word;
  logic        entry_word;
  logic        cut;
  logic        extra;
  logic        unknown;
  logic        entry_slot_free;
  logic        entry_write;
  logic        config_write;
  logic        control_write;
  logic        load_start;

  // The next entry waits until the previous one has left, without looking at cb_load_ready,
  // to keep the quantizer's ready off the receive FIFO's read path. Entries arrive one per
  // two words, so this costs nothing while the quantizer takes them at once.
  assign entry_slot_free = ~cb_load_valid;

  assign opcode      = word_data[31:28];
  assign header_slot = word_data[25:24];

  // word classification
  assign header_word     = word_valid & word_first & ((state == HUNT) | (state == DONE));
  assign entry_word      = word_valid & ~word_first & ((state == ENTRY_LOW) | (state == ENTRY_HIGH));
  assign cut             = word_valid & word_first & ((state == ENTRY_LOW) | (state == ENTRY_HIGH));
  assign extra           = word_valid & ~word_first & (state == DONE);
  assign entry_write     = entry_word & (state == ENTRY_HIGH) & entry_slot_free;

  assign config_write  = header_word & (opcode == OPCODE_SLOT);
  assign control_write = header_word & (opcode == OPCODE_CONTROL);
  assign load_start    = header_word & (opcode == OPCODE_CODEBOOK);
  assign request_push  = header_word & request_allowed & ((opcode == OPCODE_STATUS) | (opcode == OPCODE_FEEDBACK));
  assign unknown       = header_word & ((opcode == 4'h0) | (opcode > OPCODE_FEEDBACK));

  assign request_feedback = opcode == OPCODE_FEEDBACK;
  assign request_slot     = header_slot;

  // A cut packet is counted in one cycle and its new header is decoded in the next, so the
  // error counter never has to add two at once.
  always_comb begin
    word_take = 1'b0;
    if (word_valid) begin
      unique case (state)
        HUNT, DONE: begin
          if (!word_first) begin
            word_take = 1'b1;
          end else if ((opcode == OPCODE_STATUS) || (opcode == OPCODE_FEEDBACK)) begin
            word_take = request_allowed;
          end else begin
            word_take = 1'b1;
          end
        end
        ENTRY_LOW: begin
          word_take = ~word_first;
        end
        ENTRY_HIGH: begin
          word_take = ~word_first & entry_slot_free;
        end
      endcase
    end
  end

  // packet state
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state         <= HUNT;
      entry_address <= 8'd0;
      entries_left  <= 8'd0;
    end else begin
      if (cut || extra || unknown) begin
        state <= HUNT;
      end else if (load_start) begin
        state         <= ENTRY_LOW;
        entry_address <= word_data[7:0];
        entries_left  <= word_data[15:8];
      end else if (header_word && word_take) begin
        state <= DONE;
      end else if (entry_word && (state == ENTRY_LOW)) begin
        state <= ENTRY_HIGH;
      end else if (entry_write) begin
        entry_address <= entry_address + 8'd1;
        entries_left  <= entries_left - 8'd1;
        if (entries_left == 8'd0) begin
          state <= DONE;
        end else begin
          state <= ENTRY_LOW;
        end
      end
    end
  end

  // Codebook loads are rare, so the entry registers run on clocks of their own.
  logic entry_low_clk;

  clock_gate u_entry_low_gate (
    .clk         (clk),
    .enable      (entry_word & (state == ENTRY_LOW)),
    .scan_enable (scan_en),
    .gated_clk   (entry_low_clk)
  );

  always_ff @(posedge entry_low_clk) begin
    entry_low <= word_data;
  end

  // codebook entry write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_load_valid <= 1'b0;
    end else if (entry_write) begin
      cb_load_valid <= 1'b1;
    end else if (cb_load_ready) begin
      cb_load_valid <= 1'b0;
    end
  end

  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_write),
    .scan_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    cb_load_address <= entry_address;
    cb_load_data    <= {word_data, entry_low};
  end

  // slot and control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_shift     <= '0;
      slot_gain       <= '0;
      slot_book       <= '0;
      tracking_enable <= 1'b0;
      auto_feedback   <= 1'b0;
    end else begin
      // Each slot's fields are written through a constant part-select. Yosys turns a
      // variable one into a shift by a negative amount, which Verilator reads wrongly.
      for (int slot = 0; slot < 4; slot++) begin
        if (config_write && (header_slot == 2'(slot))) begin
          track_shift[3*slot +: 3] <= word_data[2:0];
          slot_book[2*slot +: 2]   <= word_data[9:8];
          slot_gain[8*slot +: 8]   <= word_data[23:16];
        end
      end
      if (control_write) begin
        tracking_enable <= word_data[0];
        auto_feedback   <= word_data[1];
      end
    end
  end

  // packet error count, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 8'd0;
    end else if ((cut || extra || unknown) && (error_count != 8'hFF)) begin
      error_count <= error_count + 8'd1;
    end
  end

endmodule
