// Channel tracker: read-modify-write of the tracked channel H in T0..T3 for each estimate.
// An estimate waits in the input register for a cycle in which no engine read uses its bank,
// is read, goes through the bank register, the bank select and the tracking step, and is
// queued for its write, which waits for a cycle without an engine read or an own read.
// Engine reads are registered, always served first, and answered three cycles after the request.
module channel_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic [9:0]  est_tag,

  input  logic [11:0] track_shift,
  output logic        sounding_done,
  output logic [1:0]  sounding_slot,

  input  logic        t_read_valid,
  input  logic [1:0]  t_read_slot,
  input  logic [7:0]  t_read_group,
  output logic        t_read_data_valid,
  output logic [63:0] t_read_data
);

  // Registers below that load every cycle run on datapath_clk, which is on only while a read
  // or an update is in flight.
  logic datapath_clk;

  // engine requests
  logic       engine_valid_1;
  logic       engine_valid_2;
  logic [1:0] engine_slot_1;
  logic [1:0] engine_slot_2;
  logic [1:0] engine_slot_3;
  logic [7:0] engine_group_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid_1 <= 1'b0;
      engine_valid_2 <= 1'b0;
      t_read_data_valid <= 1'b0;
    end else begin
      engine_valid_1 <= t_read_valid;
      engine_valid_2 <= engine_valid_1;
      t_read_data_valid <= engine_valid_2;
    end
  end

  always_ff @(posedge datapath_clk) begin
    engine_slot_1 <= t_read_slot;
    engine_group_1 <= t_read_group;
    engine_slot_2 <= engine_slot_1;
    engine_slot_3 <= engine_slot_2;
  end

  // estimate register
  logic        estimate_valid;
  logic [63:0] estimate_data;
  logic [1:0]  estimate_slot;
  logic [7:0]  estimate_group;
  logic        estimate_read;
  logic        estimate_accept;
  logic        estimate_valid_next;

  assign estimate_accept = est_valid & est_ready;
  assign estimate_valid_next = (estimate_valid & ~estimate_read) | estimate_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      est_ready <= 1'b0;
    end else begin
      estimate_valid <= estimate_valid_next;
      est_ready <= ~estimate_valid_next;
    end
  end

  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_accept),
    .scan_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate_data <= est_data;
    estimate_slot <= est_tag[9:8];
    estimate_group <= est_tag[7:0];
  end

  // sounding counters, advanced in read order, which is the order of acceptance
  logic [3:0][7:0] sounding_count;
  logic [3:0] initialized;
  logic       estimate_first;
  logic       estimate_last;

  assign estimate_first = ~initialized[estimate_slot];
  assign estimate_last = (sounding_count[estimate_slot] == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        sounding_count[slot] <= 8'd0;
      end
      initialized <= 4'd0;
    end else if (estimate_read) begin
      sounding_count[estimate_slot] <= sounding_count[estimate_slot] + 8'd1;
      if (estimate_last) begin
        initialized[estimate_slot] <= 1'b1;
      end
    end
  end

  // Update pipeline: bank access, bank select, then the step. Reads are at least two cycles
  // apart, so every stage register holds its estimate for two cycles and update_data can be
  // taken straight from access_data.
  logic        access_valid;
  logic        select_valid;
  logic        update_valid;
  logic [63:0] access_data;
  logic [63:0] update_data;
  logic [1:0]  access_slot;
  logic [1:0]  select_slot;
  logic [1:0]  update_slot;
  logic [7:0]  access_group;
  logic [7:0]  select_group;
  logic [7:0]  update_group;
  logic        access_first;
  logic        select_first;
  logic        update_first;
  logic        access_last;
  logic        select_last;
  logic        update_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      select_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      access_valid <= estimate_read;
      select_valid <= access_valid;
      update_valid <= select_valid;
    end
  end

  // datapath clock
  logic datapath_busy;

  assign datapath_busy = t_read_valid | engine_valid_1 | engine_valid_2
                       | estimate_read | access_valid | select_valid | update_valid;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_busy),
    .scan_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // The counters move on the read edge, so the sounding flags are taken only then.
  always_ff @(posedge datapath_clk) begin
    if (estimate_read) begin
      access_first <= estimate_first;
      access_last <= estimate_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    access_data <= estimate_data;
    access_slot <= estimate_slot;
    access_group <= estimate_group;
    select_slot <= access_slot;
    select_group <= access_group;
    select_first <= access_first;
    select_last <= access_last;
    update_data <= access_data;
    update_slot <= select_slot;
    update_group <= select_group;
    update_first <= select_first;
    update_last <= select_last;
  end

  // bank select
  logic [63:0] bank_read [4];
  logic [63:0] channel;
  logic [2:0]  shift;

  always_ff @(posedge datapath_clk) begin
    channel <= bank_read[select_slot];
    shift <= track_shift[3*select_slot +: 3];
  end

  // tracking step
  logic [63:0] updated;

  for (genvar index = 0; index < 8; index++) begin : g_element
    tracker_element u_element (
      .channel  (channel[8*index +: 8]),
      .estimate (update_data[8*index +: 8]),
      .shift    (shift),
      .first    (update_first),
      .updated  (updated[8*index +: 8])
    );
  end

  // write queue
  localparam int ENTRIES = 3;

  logic [63:0]        queue_data [ENTRIES];
  logic [1:0]         queue_slot [ENTRIES];
  logic [7:0]         queue_group [ENTRIES];
  logic [ENTRIES-1:0] queue_last;
  logic [ENTRIES-1:0] queue_valid;
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic               write_go;

  // Each entry loads on its own gated clock instead of through enables.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data_held;
    logic [1:0]  slot_held;
    logic [7:0]  group_held;
    logic        last_held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update_valid & (queue_tail == 2'(entry))),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_held <= updated;
      slot_held <= update_slot;
      group_held <= update_group;
      last_held <= update_last;
    end

    assign queue_data[entry] = data_held;
    assign queue_slot[entry] = slot_held;
    assign queue_group[entry] = group_held;
    assign queue_last[entry] = last_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      if (update_valid) begin
        queue_tail <= (queue_tail == 2'(ENTRIES - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (write_go) begin
        queue_head <= (queue_head == 2'(ENTRIES - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (update_valid & (queue_tail == 2'(entry))) begin
          queue_valid[entry] <= 1'b1;
        end else if (write_go & (queue_head == 2'(entry))) begin
          queue_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Port order on each bank: engine read, then own read, then own write. Own reads come at
  // most every other cycle, so a write waits for one of them at most one cycle.
  logic       write_valid;
  logic [1:0] write_slot;
  logic [7:0] write_group;
  logic       write_blocked;
  logic       read_blocked;

  assign write_valid = queue_valid[queue_head];
  assign write_slot = queue_slot[queue_head];
  assign write_group = queue_group[queue_head];
  assign read_blocked = engine_valid_1 & (engine_slot_1 == estimate_slot);
  assign write_blocked = (engine_valid_1 & (engine_slot_1 == write_slot))
                       | (estimate_read & (estimate_slot == write_slot));
  assign write_go = write_valid & ~write_blocked;

  // An estimate of a group still in flight waits for that write, so it reads the new H.
  logic               same_group;
  logic [ENTRIES-1:0] queued_same;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_queued
    assign queued_same[entry] = queue_valid[entry]
                              & (queue_slot[entry] == estimate_slot)
                              & (queue_group[entry] == estimate_group);
  end

  assign same_group = (access_valid & (access_slot == estimate_slot) & (access_group == estimate_group))
                    | (select_valid & (select_slot == estimate_slot) & (select_group == estimate_group))
                    | (update_valid & (update_slot == estimate_slot) & (update_group == estimate_group))
                    | (|queued_same);

  // Every estimate already read must find a place in the queue.
  logic [2:0] pending;
  logic       room;

  assign pending = 3'(access_valid) + 3'(select_valid) + 3'(update_valid)
                 + 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]);
  assign room = pending < 3'(ENTRIES);

  assign estimate_read = estimate_valid & ~read_blocked & ~same_group & room;

  // banks
  for (genvar slot = 0; slot < 4; slot++) begin : g_bank
    logic       engine_here;
    logic       write_here;
    logic       read_here;
    logic       enable;
    logic [7:0] address;
    logic [63:0] read_data;

    assign engine_here = engine_valid_1 & (engine_slot_1 == slot);
    assign write_here = write_go & (write_slot == slot);
    assign read_here = estimate_read & (estimate_slot == slot);
    assign enable = engine_here | write_here | read_here;

    always_comb begin
      if (engine_here) begin
        address = engine_group_1;
      end else if (write_here) begin
        address = write_group;
      end else begin
        address = estimate_group;
      end
    end

    sram_256x64 u_channel (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (queue_data[queue_head]),
      .read_data  (read_data)
    );

    // Read data goes straight into this flop: the macro leaves too little of the period for logic.
    logic [63:0] read_held;

    always_ff @(posedge datapath_clk) begin
      read_held <= read_data;
    end

    assign bank_read[slot] = read_held;
  end

  // engine response, straight from the bank register
  assign t_read_data = bank_read[engine_slot_3];

  // sounding complete once its last estimate is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sounding_done <= 1'b0;
    end else begin
      sounding_done <= write_go & queue_last[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      sounding_slot <= write_slot;
    end
  end

endmodule
