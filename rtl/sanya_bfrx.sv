// Beamformed precoding and combining block of the two-stream powerline receiver.
// The channel tracker keeps a 2x2 channel per tone group and slot, the Jacobi engines
// take its SVD, the quantizer feeds back a codebook index and returns the quantized
// precoder, and the combiner applies the resulting combining matrix and LLR scales.
module sanya_bfrx #(
  parameter int NUM_ENGINES = 3
) (
  input  logic        clk_core,
  input  logic        clk_mac,
  input  logic        rst_core_n,
  input  logic        rst_mac_n,

  // received tones from the FFT
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [47:0] fft_data,
  input  logic [12:0] fft_tag,

  // sounding estimates
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic [9:0]  est_tag,

  // combined tones to the demapper
  output logic        dmp_valid,
  input  logic        dmp_ready,
  output logic [47:0] dmp_data,
  output logic [15:0] dmp_scale,
  output logic [12:0] dmp_tag,

  // configuration packets from the MAC
  input  logic        mac_rx_valid,
  output logic        mac_rx_ready,
  input  logic        mac_rx_first,
  input  logic [31:0] mac_rx_data,

  // reports to the MAC
  output logic        mac_tx_valid,
  input  logic        mac_tx_ready,
  output logic        mac_tx_first,
  output logic [31:0] mac_tx_data,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement, so scan_out is tied low here.
  assign scan_out = 8'd0;

  logic core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // sequencer to tracker and combiner
  logic [11:0] track_shift;
  logic [31:0] slot_gain;
  logic [3:0]  slot_valid;
  logic        sounding_done;
  logic [1:0]  sounding_slot;

  // job dispatch
  logic        job_valid;
  logic        job_ready;
  logic [1:0]  job_slot;
  logic [7:0]  job_group;
  logic [1:0]  job_book;
  logic        result_done;
  logic [15:0] result_cycles;

  // codebook loads and feedback reads
  logic        cb_load_valid;
  logic        cb_load_ready;
  logic [7:0]  cb_load_address;
  logic [63:0] cb_load_data;
  logic        fb_read_valid;
  logic        fb_read_ready;
  logic [7:0]  fb_read_group;
  logic        fb_read_data_valid;
  logic [31:0] fb_read_data;

  // tracked-channel reads by the engines
  logic        t_read_valid;
  logic [1:0]  t_read_slot;
  logic [7:0]  t_read_group;
  logic        t_read_data_valid;
  logic [63:0] t_read_data;

  // combining and scale writes by the engines
  logic        w_write_valid;
  logic        w_write_ready;
  logic [1:0]  w_write_slot;
  logic [7:0]  w_write_group;
  logic [63:0] w_write_matrix;
  logic [15:0] w_write_scales;

  config_sequencer u_config_sequencer (
    .clk_core           (clk_core),
    .clk_mac            (clk_mac),
    .rst_core_n         (rst_core_n),
    .rst_mac_n          (rst_mac_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mac_rx_valid       (mac_rx_valid),
    .mac_rx_ready       (mac_rx_ready),
    .mac_rx_first       (mac_rx_first),
    .mac_rx_data        (mac_rx_data),
    .mac_tx_valid       (mac_tx_valid),
    .mac_tx_ready       (mac_tx_ready),
    .mac_tx_first       (mac_tx_first),
    .mac_tx_data        (mac_tx_data),
    .track_shift        (track_shift),
    .slot_gain          (slot_gain),
    .slot_valid         (slot_valid),
    .sounding_done      (sounding_done),
    .sounding_slot      (sounding_slot),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_slot           (job_slot),
    .job_group          (job_group),
    .job_book           (job_book),
    .result_done        (result_done),
    .result_cycles      (result_cycles),
    .cb_load_valid      (cb_load_valid),
    .cb_load_ready      (cb_load_ready),
    .cb_load_address    (cb_load_address),
    .cb_load_data       (cb_load_data),
    .fb_read_valid      (fb_read_valid),
    .fb_read_ready      (fb_read_ready),
    .fb_read_group      (fb_read_group),
    .fb_read_data_valid (fb_read_data_valid),
    .fb_read_data       (fb_read_data)
  );

  channel_tracker u_channel_tracker (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .est_valid         (est_valid),
    .est_ready         (est_ready),
    .est_data          (est_data),
    .est_tag           (est_tag),
    .track_shift       (track_shift),
    .sounding_done     (sounding_done),
    .sounding_slot     (sounding_slot),
    .t_read_valid      (t_read_valid),
    .t_read_slot       (t_read_slot),
    .t_read_group      (t_read_group),
    .t_read_data_valid (t_read_data_valid),
    .t_read_data       (t_read_data)
  );

  // quantizer requests and precoder responses
  logic        quantize_valid;
  logic        quantize_ready;
  logic [1:0]  quantize_slot;
  logic [7:0]  quantize_group;
  logic [1:0]  quantize_book;
  logic [5:0]  quantize_index;
  logic [2:0]  quantize_tag;
  logic        precoder_valid;
  logic [2:0]  precoder_tag;
  logic [63:0] precoder_matrix;

  jacobi_array #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_jacobi_array (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_slot          (job_slot),
    .job_group         (job_group),
    .job_book          (job_book),
    .result_done       (result_done),
    .result_cycles     (result_cycles),
    .t_read_valid      (t_read_valid),
    .t_read_slot       (t_read_slot),
    .t_read_group      (t_read_group),
    .t_read_data_valid (t_read_data_valid),
    .t_read_data       (t_read_data),
    .w_write_valid     (w_write_valid),
    .w_write_ready     (w_write_ready),
    .w_write_slot      (w_write_slot),
    .w_write_group     (w_write_group),
    .w_write_matrix    (w_write_matrix),
    .w_write_scales    (w_write_scales),
    .quantize_valid    (quantize_valid),
    .quantize_ready    (quantize_ready),
    .quantize_slot     (quantize_slot),
    .quantize_group    (quantize_group),
    .quantize_book     (quantize_book),
    .quantize_index    (quantize_index),
    .quantize_tag      (quantize_tag),
    .precoder_valid    (precoder_valid),
    .precoder_tag      (precoder_tag),
    .precoder_matrix   (precoder_matrix)
  );

  precoder_quantizer u_precoder_quantizer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .cb_load_valid      (cb_load_valid),
    .cb_load_ready      (cb_load_ready),
    .cb_load_address    (cb_load_address),
    .cb_load_data       (cb_load_data),
    .fb_read_valid      (fb_read_valid),
    .fb_read_ready      (fb_read_ready),
    .fb_read_group      (fb_read_group),
    .fb_read_data_valid (fb_read_data_valid),
    .fb_read_data       (fb_read_data),
    .quantize_valid     (quantize_valid),
    .quantize_ready     (quantize_ready),
    .quantize_slot      (quantize_slot),
    .quantize_group     (quantize_group),
    .quantize_book      (quantize_book),
    .quantize_index     (quantize_index),
    .quantize_tag       (quantize_tag),
    .precoder_valid     (precoder_valid),
    .precoder_tag       (precoder_tag),
    .precoder_matrix    (precoder_matrix)
  );

  combiner u_combiner (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .fft_tag        (fft_tag),
    .dmp_valid      (dmp_valid),
    .dmp_ready      (dmp_ready),
    .dmp_data       (dmp_data),
    .dmp_scale      (dmp_scale),
    .dmp_tag        (dmp_tag),
    .slot_gain      (slot_gain),
    .slot_valid     (slot_valid),
    .w_write_valid  (w_write_valid),
    .w_write_ready  (w_write_ready),
    .w_write_slot   (w_write_slot),
    .w_write_group  (w_write_group),
    .w_write_matrix (w_write_matrix),
    .w_write_scales (w_write_scales)
  );

endmodule
