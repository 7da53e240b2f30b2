// Combiner with LLR scaling.
// A tone accepted at edge T reads its W and scale words at T+1 and takes them into the bank
// registers at T+2. The bank select loads the top row of W at T+3 and the bottom row at T+4,
// the multipliers register the terms of each row one edge later and the sums follow at T+5
// and T+6, so the tone enters the output queue through saturation and the scale byte select
// at T+7 and leaves at T+8. Because fft_ready is never high in two adjacent cycles, every
// stage register holds a tone for two cycles, which lets the multipliers work twice per tone
// and the stages load without enables, on a clock that is gated off while the pipeline is
// empty.
module combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [47:0] fft_data,
  input  logic [12:0] fft_tag,

  output logic        dmp_valid,
  input  logic        dmp_ready,
  output logic [47:0] dmp_data,
  output logic [15:0] dmp_scale,
  output logic [12:0] dmp_tag,

  input  logic [31:0] slot_gain,
  input  logic [3:0]  slot_valid,

  input  logic        w_write_valid,
  output logic        w_write_ready,
  input  logic [1:0]  w_write_slot,
  input  logic [7:0]  w_write_group,
  input  logic [63:0] w_write_matrix,
  input  logic [15:0] w_write_scales
);

  // valid pulse of each stage
  logic [6:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 7'd0;
    end else begin
      valid <= {valid[5:0], fft_valid & fft_ready};
    end
  end

  // Datapath clock, on while a tone is between the input register and the output queue
  logic pipeline_busy;
  logic datapath_clk;

  assign pipeline_busy = |valid[5:0];

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .scan_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // input register, clocked only by a transfer
  logic        input_clk;
  logic [47:0] samples_0;
  logic [12:0] tag_0;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fft_valid & fft_ready),
    .scan_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    samples_0 <= fft_data;
    tag_0 <= fft_tag;
  end

  // Sample slot_valid once, in the read cycle, so that both rows of W and the scales of a
  // tone come from the same decision.
  logic tracked_1;

  always_ff @(posedge datapath_clk) begin
    if (valid[0]) begin
      tracked_1 <= slot_valid[tag_0[12:11]];
    end
  end

  // samples and tag to the datapath
  logic [47:0] samples_1;
  logic [47:0] samples_2;
  logic [47:0] samples_3;
  logic [12:0] tag_1;
  logic [12:0] tag_2;
  logic [12:0] tag_3;
  logic [12:0] tag_4;
  logic [12:0] tag_5;

  always_ff @(posedge datapath_clk) begin
    samples_1 <= samples_0;
    samples_2 <= samples_1;
    samples_3 <= samples_2;
    tag_1 <= tag_0;
    tag_2 <= tag_1;
    tag_3 <= tag_2;
    tag_4 <= tag_3;
    tag_5 <= tag_4;
  end

  // banks
  logic [31:0] row_3;
  logic [15:0] scales_3;

  combiner_banks u_banks (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .read_valid     (valid[0]),
    .read_slot      (tag_0[12:11]),
    .read_group     (tag_0[10:3]),
    .w_write_valid  (w_write_valid),
    .w_write_ready  (w_write_ready),
    .w_write_slot   (w_write_slot),
    .w_write_group  (w_write_group),
    .w_write_matrix (w_write_matrix),
    .w_write_scales (w_write_scales),
    .select_slot    (tag_1[12:11]),
    .select_tracked (tracked_1),
    .select_bottom  (valid[2]),
    .row            (row_3),
    .scales         (scales_3)
  );

  // combining multiply
  logic [33:0] stream_0;
  logic [33:0] stream_1;

  combiner_multiply u_multiply (
    .clk      (datapath_clk),
    .row      (row_3),
    .samples  (samples_3),
    .stream_0 (stream_0),
    .stream_1 (stream_1)
  );

  // LLR scale products, each from the partial products of the lower and upper gain nibble
  logic [7:0]  gain_3;
  logic [11:0] scale_lower_0;
  logic [11:0] scale_lower_1;
  logic [11:0] scale_upper_0;
  logic [11:0] scale_upper_1;

  always_ff @(posedge datapath_clk) begin
    if (valid[2]) begin
      gain_3 <= slot_gain[8*tag_2[12:11] +: 8];
    end
  end

  // stored scale gated by each gain bit
  logic [11:0] scale_term [2][8];

  for (genvar stream = 0; stream < 2; stream++) begin : g_scale
    for (genvar position = 0; position < 8; position++) begin : g_bit
      assign scale_term[stream][position] = gain_3[position] ? 12'(scales_3[8*stream +: 8]) << (position % 4) : 12'd0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    scale_lower_0 <= scale_term[0][0] + scale_term[0][1] + scale_term[0][2] + scale_term[0][3];
    scale_lower_1 <= scale_term[1][0] + scale_term[1][1] + scale_term[1][2] + scale_term[1][3];
    scale_upper_0 <= scale_term[0][4] + scale_term[0][5] + scale_term[0][6] + scale_term[0][7];
    scale_upper_1 <= scale_term[1][4] + scale_term[1][5] + scale_term[1][6] + scale_term[1][7];
  end

  // Bit 15 of both products is unread in A0 but must survive synthesis, because revision A1
  // ORs it into the stream's scale byte from spare gates.
  (* keep *) logic [15:0] scale_product_0;
  (* keep *) logic [15:0] scale_product_1;

  always_ff @(posedge datapath_clk) begin
    scale_product_0 <= {scale_upper_0, 4'd0} + 16'(scale_lower_0);
    scale_product_1 <= {scale_upper_1, 4'd0} + 16'(scale_lower_1);
  end

  // saturation of the rounded sums
  logic [11:0] result_re [2];
  logic [11:0] result_im [2];

  combiner_saturate u_saturate_re_0 (
    .value  (stream_0[16:0]),
    .result (result_re[0])
  );

  combiner_saturate u_saturate_im_0 (
    .value  (stream_0[33:17]),
    .result (result_im[0])
  );

  combiner_saturate u_saturate_re_1 (
    .value  (stream_1[16:0]),
    .result (result_re[1])
  );

  combiner_saturate u_saturate_im_1 (
    .value  (stream_1[33:17]),
    .result (result_im[1])
  );

  // output queue
  logic [76:0] result;
  logic [76:0] dmp_word;

  assign result = {tag_5, scale_product_1[14:7], scale_product_0[14:7], result_im[1], result_re[1], result_im[0], result_re[0]};

  combiner_queue #(
    .WIDTH (77)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .result_valid (valid[6]),
    .result       (result),
    .dmp_valid    (dmp_valid),
    .dmp_ready    (dmp_ready),
    .dmp_word     (dmp_word)
  );

  assign dmp_data = dmp_word[47:0];
  assign dmp_scale = dmp_word[63:48];
  assign dmp_tag = dmp_word[76:64];

endmodule
