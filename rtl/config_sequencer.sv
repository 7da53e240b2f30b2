// Configuration-packet decoder and slot sequencer with the MAC link. Packets cross from
// clk_mac through the receive FIFO to the decoder, which keeps the slot and control
// registers, writes codebook entries and queues report requests. The sequencer starts and
// dispatches slots, and the report builder sends status and feedback reports back through
// the transmit FIFO. Only the FIFO halves and the link reset flags run on clk_mac.
module config_sequencer (
  input  logic        clk_core,
  input  logic        clk_mac,
  input  logic        rst_core_n,
  input  logic        rst_mac_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        mac_rx_valid,
  output logic        mac_rx_ready,
  input  logic        mac_rx_first,
  input  logic [31:0] mac_rx_data,

  output logic        mac_tx_valid,
  input  logic        mac_tx_ready,
  output logic        mac_tx_first,
  output logic [31:0] mac_tx_data,

  output logic [11:0] track_shift,
  output logic [31:0] slot_gain,
  output logic [3:0]  slot_valid,
  input  logic        sounding_done,
  input  logic [1:0]  sounding_slot,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [1:0]  job_slot,
  output logic [7:0]  job_group,
  output logic [1:0]  job_book,
  input  logic        result_done,
  input  logic [15:0] result_cycles,

  output logic        cb_load_valid,
  input  logic        cb_load_ready,
  output logic [7:0]  cb_load_address,
  output logic [63:0] cb_load_data,

  output logic        fb_read_valid,
  input  logic        fb_read_ready,
  output logic [7:0]  fb_read_group,
  input  logic        fb_read_data_valid,
  input  logic [31:0] fb_read_data
);

  logic mac_link_rst_n;
  logic mac_run;
  logic core_link_rst_n;
  logic core_run;

  link_reset u_link_reset (
    .clk_core        (clk_core),
    .clk_mac         (clk_mac),
    .rst_core_n      (rst_core_n),
    .core_rst_n      (core_rst_n),
    .rst_mac_n       (rst_mac_n),
    .test_mode       (test_mode),
    .mac_link_rst_n  (mac_link_rst_n),
    .mac_run         (mac_run),
    .core_link_rst_n (core_link_rst_n),
    .core_run        (core_run)
  );

  // receive FIFO, MAC to core

  logic        rx_valid;
  logic [32:0] rx_word;
  logic        rx_take;

  cdc_fifo #(
    .WIDTH        (33),
    .ADDRESS_BITS (3)
  ) u_rx_fifo (
    .write_clk   (clk_mac),
    .write_rst_n (mac_link_rst_n),
    .write_run   (mac_run),
    .write_push  (mac_rx_valid),
    .write_data  ({mac_rx_first, mac_rx_data}),
    .write_ready (mac_rx_ready),
    .write_free  (),
    .read_clk    (clk_core),
    .read_rst_n  (core_link_rst_n),
    .read_run    (core_run),
    .read_valid  (rx_valid),
    .read_data   (rx_word),
    .read_take   (rx_take)
  );

  // transmit FIFO, core to MAC

  logic        tx_push;
  logic [32:0] tx_word;
  logic [3:0]  tx_free;

  cdc_fifo #(
    .WIDTH        (33),
    .ADDRESS_BITS (3)
  ) u_tx_fifo (
    .write_clk   (clk_core),
    .write_rst_n (core_link_rst_n),
    .write_run   (core_run),
    .write_push  (tx_push),
    .write_data  (tx_word),
    .write_ready (),
    .write_free  (tx_free),
    .read_clk    (clk_mac),
    .read_rst_n  (mac_link_rst_n),
    .read_run    (mac_run),
    .read_valid  (mac_tx_valid),
    .read_data   ({mac_tx_first, mac_tx_data}),
    .read_take   (mac_tx_ready)
  );

  // decoder and registers

  logic [7:0] slot_book;
  logic       tracking_enable;
  logic       auto_feedback;
  logic [7:0] error_count;
  logic       request_allowed;
  logic       request_push;
  logic       request_feedback;
  logic [1:0] request_slot;

  config_decoder u_decoder (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .link_rst_n       (core_link_rst_n),
    .scan_en          (scan_en),
    .word_valid       (rx_valid),
    .word_first       (rx_word[32]),
    .word_data        (rx_word[31:0]),
    .word_take        (rx_take),
    .track_shift      (track_shift),
    .slot_gain        (slot_gain),
    .slot_book        (slot_book),
    .tracking_enable  (tracking_enable),
    .auto_feedback    (auto_feedback),
    .error_count      (error_count),
    .cb_load_valid    (cb_load_valid),
    .cb_load_ready    (cb_load_ready),
    .cb_load_address  (cb_load_address),
    .cb_load_data     (cb_load_data),
    .request_allowed  (request_allowed),
    .request_push     (request_push),
    .request_feedback (request_feedback),
    .request_slot     (request_slot)
  );

  // slot sequencer

  logic [3:0]  pending;
  logic        running;
  logic [1:0]  tracked_slot;
  logic        completed;
  logic [1:0]  completed_slot;
  logic [15:0] completed_cycles;
  logic [15:0] completed_longest;

  slot_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tracking_enable   (tracking_enable),
    .slot_book         (slot_book),
    .sounding_done     (sounding_done),
    .sounding_slot     (sounding_slot),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_slot          (job_slot),
    .job_group         (job_group),
    .job_book          (job_book),
    .result_done       (result_done),
    .result_cycles     (result_cycles),
    .slot_valid        (slot_valid),
    .pending           (pending),
    .running           (running),
    .tracked_slot      (tracked_slot),
    .completed         (completed),
    .completed_slot    (completed_slot),
    .completed_cycles  (completed_cycles),
    .completed_longest (completed_longest)
  );

  // status words
  logic [31:0] status_word1;
  logic [31:0] status_word2;

  // Bit 31 is held for the revision A1 overrun flag. A tie cell drives it, not a constant, so
  // that synthesis keeps its path through the transmit FIFO apart from the first-word flag.
  logic overrun_reserved;

  sg13g2_tielo u_overrun_reserved (
    .L_LO (overrun_reserved)
  );

  assign status_word1 = {overrun_reserved, auto_feedback, tracking_enable, completed_slot, tracked_slot,
                         running, pending, slot_valid, completed_cycles};
  assign status_word2 = {8'd0, error_count, completed_longest};

  // reports

  report_builder u_report_builder (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_run           (core_run),
    .request_push       (request_push),
    .request_feedback   (request_feedback),
    .request_slot       (request_slot),
    .request_allowed    (request_allowed),
    .slot_completed     (completed),
    .completed_slot     (completed_slot),
    .auto_feedback      (auto_feedback),
    .status_word1       (status_word1),
    .status_word2       (status_word2),
    .fb_read_valid      (fb_read_valid),
    .fb_read_ready      (fb_read_ready),
    .fb_read_group      (fb_read_group),
    .fb_read_data_valid (fb_read_data_valid),
    .fb_read_data       (fb_read_data),
    .tx_push            (tx_push),
    .tx_data            (tx_word),
    .tx_free            (tx_free)
  );

endmodule
