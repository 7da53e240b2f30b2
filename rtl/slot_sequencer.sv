// Slot sequencer. A completed sounding with tracking enabled is a slot start; it marks the
// slot pending, and when no slot is being tracked the next pending slot after the last one
// tracked begins. The sequencer hands groups 0 to 255 of that slot to the engines, and the
// slot completes on the 256th result, which sets its valid flag and records its times.
module slot_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tracking_enable,
  input  logic [7:0]  slot_book,

  input  logic        sounding_done,
  input  logic [1:0]  sounding_slot,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [1:0]  job_slot,
  output logic [7:0]  job_group,
  output logic [1:0]  job_book,
  input  logic        result_done,
  input  logic [15:0] result_cycles,

  output logic [3:0]  slot_valid,
  output logic [3:0]  pending,
  output logic        running,
  output logic [1:0]  tracked_slot,
  output logic        completed,
  output logic [1:0]  completed_slot,
  output logic [15:0] completed_cycles,
  output logic [15:0] completed_longest
);

  // Revision A1 builds its overrun flag from these two nets, so they must survive synthesis.
  (* keep *) logic slot_start;
  (* keep *) logic jobs_running;

  logic [3:0]  start_mask;
  logic [3:0]  begin_mask;
  logic [1:0]  begin_slot;
  logic        begin_tracking;
  logic [7:0]  next_group;
  logic        groups_issued;
  logic        job_load;
  logic [7:0]  results;
  logic        last_result;
  logic [15:0] slot_cycles;
  logic [15:0] longest;
  logic [15:0] longest_next;

  assign slot_start   = sounding_done & tracking_enable;
  assign jobs_running = running;
  assign start_mask   = slot_start ? (4'b0001 << sounding_slot) : 4'b0000;

  // next pending slot after the one tracked last
  always_comb begin
    begin_slot = tracked_slot;
    for (int step = 3; step >= 0; step--) begin
      if (pending[2'(tracked_slot + 2'(step + 1))]) begin
        begin_slot = 2'(tracked_slot + 2'(step + 1));
      end
    end
  end

  assign begin_tracking = ~jobs_running & (pending != 4'b0000);
  assign begin_mask     = begin_tracking ? (4'b0001 << begin_slot) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'b0000;
    end else if (!tracking_enable) begin
      pending <= 4'b0000;
    end else begin
      pending <= (pending & ~begin_mask) | start_mask;
    end
  end

  // dispatch
  assign job_load = jobs_running & ~groups_issued & (~job_valid | job_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid     <= 1'b0;
      next_group    <= 8'd0;
      groups_issued <= 1'b0;
    end else if (begin_tracking) begin
      next_group    <= 8'd0;
      groups_issued <= 1'b0;
    end else begin
      if (job_load) begin
        job_valid     <= 1'b1;
        next_group    <= next_group + 8'd1;
        groups_issued <= next_group == 8'd255;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_slot  <= tracked_slot;
      job_group <= next_group;
      job_book  <= slot_book[2*tracked_slot +: 2];
    end
  end

  // completion
  assign last_result  = running & result_done & (results == 8'd255);
  assign longest_next = (result_cycles > longest) ? result_cycles : longest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      tracked_slot <= 2'd3;
      results      <= 8'd0;
      slot_cycles  <= 16'd0;
      longest      <= 16'd0;
    end else if (begin_tracking) begin
      running      <= 1'b1;
      tracked_slot <= begin_slot;
      results      <= 8'd0;
      slot_cycles  <= 16'd0;
      longest      <= 16'd0;
    end else if (running) begin
      if (slot_cycles != 16'hFFFF) begin
        slot_cycles <= slot_cycles + 16'd1;
      end
      if (result_done) begin
        results <= results + 8'd1;
        longest <= longest_next;
      end
      if (last_result) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid        <= 4'b0000;
      completed         <= 1'b0;
    end else begin
      completed <= last_result;
      if (last_result) begin
        slot_valid[tracked_slot] <= 1'b1;
      end
    end
  end

  // times of the completed slot, clocked only by its last result
  logic completed_clk;

  clock_gate u_completed_gate (
    .clk         (clk),
    .enable      (last_result),
    .scan_enable (scan_en),
    .gated_clk   (completed_clk)
  );

  always_ff @(posedge completed_clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_slot    <= 2'd0;
      completed_cycles  <= 16'd0;
      completed_longest <= 16'd0;
    end else begin
      completed_slot    <= tracked_slot;
      completed_cycles  <= (slot_cycles == 16'hFFFF) ? slot_cycles : slot_cycles + 16'd1;
      completed_longest <= longest_next;
    end
  end

endmodule
