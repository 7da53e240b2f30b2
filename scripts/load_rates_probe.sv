// Load-rate counters beside the testbench, a second top reading the DUT by hierarchical names

// One row of the table: cycles in which the group's clock runs and cycles in which it loads.
// A group of COPIES equal register sets, each under its own enable, counts them together.
module load_rate_group #(
  parameter string UNIT      = "",
  parameter string REGISTERS = "",
  parameter int    BITS      = 1,
  parameter int    COPIES    = 1,
  parameter string ENABLE    = "",
  parameter string SOURCE    = "",
  parameter string CLOCK     = "clk_core",
  parameter string NOTE      = ""
) (
  input logic              clock,
  input logic [COPIES-1:0] clocked,
  input logic [COPIES-1:0] enable
);

  longint cycles = 0;
  longint clocked_cycles = 0;
  longint load_cycles = 0;

  always @(posedge clock) begin
    cycles++;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (clocked[copy]) begin
        clocked_cycles++;
        if (enable[copy]) begin
          load_cycles++;
        end
      end
    end
  end

  final begin
    $display("LOAD_RATE\t%s\t%s\t%0d\t%0d\t%s\t%s\t%s\t%0d\t%0d\t%0d\t%s", UNIT, REGISTERS, BITS, COPIES, ENABLE,
             SOURCE, CLOCK, cycles, clocked_cycles, load_cycles, NOTE);
  end

endmodule

`define DUT sanya_bfrx_tb.dut
`define ARRAY `DUT.u_jacobi_array
`define ENGINE(e) `ARRAY.g_engine[e].u_engine
`define TRACKER `DUT.u_channel_tracker
`define COMBINER `DUT.u_combiner
`define DECODER `DUT.u_config_sequencer.u_decoder
`define SEQUENCER `DUT.u_config_sequencer.u_sequencer
`define REPORTS `DUT.u_config_sequencer.u_report_builder
`define QUANTIZER `DUT.u_precoder_quantizer
`define RX_FIFO `DUT.u_config_sequencer.u_rx_fifo
`define TX_FIFO `DUT.u_config_sequencer.u_tx_fifo

module load_rates_probe;

  logic clk_core;
  logic clk_mac;

  assign clk_core = sanya_bfrx_tb.clk_core;
  assign clk_mac = sanya_bfrx_tb.clk_mac;

  // Engine state and finishing-target codes, in the order of their enums in jacobi_engine
  localparam logic [2:0] CHANNEL_WAIT  = 3'd2;
  localparam logic [2:0] PRECODER_WAIT = 3'd5;
  localparam logic [4:0] TO_B_RE       = 5'd1;
  localparam logic [4:0] TO_DIFFERENCE = 5'd2;
  localparam logic [4:0] TO_G0         = 5'd3;
  localparam logic [4:0] TO_NORM       = 5'd11;
  localparam logic [4:0] TO_DET_RE     = 5'd12;
  localparam logic [4:0] TO_DET_IM     = 5'd13;
  localparam logic [4:0] TO_POWER      = 5'd14;
  localparam logic [4:0] TO_W0         = 5'd15;
  localparam logic [4:0] TO_SCALE1     = 5'd23;
  localparam logic [4:0] TO_INVERSE_RE = 5'd24;
  localparam logic [4:0] TO_INVERSE_IM = 5'd25;

  // decoder and report states
  localparam logic [1:0] ENTRY_LOW    = 2'd2;
  localparam logic [1:0] STATUS_FIRST = 2'd1;

  initial begin
    if ($bits(`ARRAY.busy) != 3) begin
      $display("LOAD_RATE FAIL: the probe is written for three engines, the DUT has %0d", $bits(`ARRAY.busy));
      $finish;
    end
  end

  // engines, clocked while busy
  logic [2:0] engine_on;
  assign engine_on = `ARRAY.busy;

  // engine enables, one bit per engine
  logic [2:0] h_load;
  logic [2:0] v_load;
  logic [2:0] cordic_load;
  logic [2:0] cordic_count;
  logic [2:0] divisor_load;
  logic [2:0] remainder_load;
  logic [2:0] b_re_load;
  logic [2:0] difference_load;
  logic [2:0] norm_load;
  logic [2:0] det_re_load;
  logic [2:0] det_im_load;
  logic [2:0] power_load;
  logic [2:0] inverse_re_load;
  logic [2:0] inverse_im_load;
  logic [2:0] scale1_load;
  logic [2:0] phi_load;
  logic [2:0] norm_mantissa_load;
  logic [2:0] det_re_mantissa_load;
  logic [2:0] det_im_mantissa_load;
  logic [2:0] norm_inverse_load;
  logic [2:0] shifts_load;
  logic [23:0] g_load;
  logic [23:0] w_load;

  for (genvar e = 0; e < 3; e++) begin : g_engine
    assign h_load[e] = (`ENGINE(e).state == CHANNEL_WAIT);
    assign v_load[e] = (`ENGINE(e).state == PRECODER_WAIT);
    assign cordic_load[e] = `ENGINE(e).u_cordic.iterating | `ENGINE(e).u_cordic.load
                          | (`ENGINE(e).u_cordic.rotating & `ENGINE(e).u_cordic.x[21]);
    assign cordic_count[e] = `ENGINE(e).u_cordic.load | `ENGINE(e).u_cordic.rotating | `ENGINE(e).u_cordic.active;
    assign divisor_load[e] = `ENGINE(e).u_divider.start;
    assign remainder_load[e] = `ENGINE(e).u_divider.start | (`ENGINE(e).u_divider.count != 3'd0);
    assign b_re_load[e] = (`ENGINE(e).finish_target == TO_B_RE);
    assign difference_load[e] = (`ENGINE(e).finish_target == TO_DIFFERENCE);
    assign norm_load[e] = (`ENGINE(e).finish_target == TO_NORM);
    assign det_re_load[e] = (`ENGINE(e).finish_target == TO_DET_RE);
    assign det_im_load[e] = (`ENGINE(e).finish_target == TO_DET_IM);
    assign power_load[e] = (`ENGINE(e).finish_target == TO_POWER);
    assign inverse_re_load[e] = (`ENGINE(e).finish_target == TO_INVERSE_RE);
    assign inverse_im_load[e] = (`ENGINE(e).finish_target == TO_INVERSE_IM);
    assign scale1_load[e] = (`ENGINE(e).lane_target == TO_SCALE1);
    assign phi_load[e] = `ENGINE(e).capture_phi;
    assign norm_mantissa_load[e] = `ENGINE(e).normalize_norm;
    assign det_re_mantissa_load[e] = `ENGINE(e).normalize_det_re;
    assign det_im_mantissa_load[e] = `ENGINE(e).normalize_det_im;
    assign norm_inverse_load[e] = `ENGINE(e).capture_norm_inverse;
    assign shifts_load[e] = `ENGINE(e).divide_second;
    for (genvar k = 0; k < 8; k++) begin : g_element
      assign g_load[3*k + e] = (`ENGINE(e).finish_target == TO_G0 + 5'(k));
      assign w_load[3*k + e] = (`ENGINE(e).lane_target == TO_W0 + 5'(k));
    end
  end

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("h[0..7]"), .BITS(64), .COPIES(3),
    .ENABLE("state == CHANNEL_WAIT"), .SOURCE("decode of state register"), .CLOCK("engine gate"),
    .NOTE("gated in release 1.1"))
    u_engine_h (clk_core, engine_on, h_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("v[0..7]"), .BITS(64), .COPIES(3),
    .ENABLE("state == PRECODER_WAIT"), .SOURCE("decode of state register"), .CLOCK("engine gate"),
    .NOTE("gated in release 1.1"))
    u_engine_v (clk_core, engine_on, v_load);

  load_rate_group #(.UNIT("jacobi_cordic"), .REGISTERS("x, y, z"), .BITS(60), .COPIES(3),
    .ENABLE("iterating | load | rotating & x[21]"), .SOURCE("registers, 3 gate levels"), .CLOCK("engine gate"))
    u_cordic_xyz (clk_core, engine_on, cordic_load);

  load_rate_group #(.UNIT("jacobi_cordic"), .REGISTERS("rotating, iteration, x_shift, y_shift"), .BITS(13),
    .COPIES(3), .ENABLE("load | rotating | active"), .SOURCE("registers, 2 gate levels"), .CLOCK("engine gate"))
    u_cordic_count (clk_core, engine_on, cordic_count);

  load_rate_group #(.UNIT("jacobi_divider"), .REGISTERS("held_divisor, triple_divisor"), .BITS(26), .COPIES(3),
    .ENABLE("start"), .SOURCE("OR of two registers"), .CLOCK("engine gate"))
    u_divider_divisor (clk_core, engine_on, divisor_load);

  load_rate_group #(.UNIT("jacobi_divider"), .REGISTERS("remainder, bits"), .BITS(24), .COPIES(3),
    .ENABLE("start | count != 0"), .SOURCE("registers, 2 gate levels"), .CLOCK("engine gate"))
    u_divider_remainder (clk_core, engine_on, remainder_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("b_re"), .BITS(18), .COPIES(3),
    .ENABLE("finish_target == TO_B_RE"), .SOURCE("decode of target register"), .CLOCK("engine gate"))
    u_engine_b_re (clk_core, engine_on, b_re_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("difference"), .BITS(18), .COPIES(3),
    .ENABLE("finish_target == TO_DIFFERENCE"), .SOURCE("decode of target register"), .CLOCK("engine gate"))
    u_engine_difference (clk_core, engine_on, difference_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("g[k], each under its own target"), .BITS(12), .COPIES(24),
    .ENABLE("finish_target == TO_G0 + k"), .SOURCE("decode of target register"), .CLOCK("engine gate"))
    u_engine_g (clk_core, {8{engine_on}}, g_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("norm_value, norm_zeros, row_one_shift, scale0"), .BITS(42),
    .COPIES(3), .ENABLE("finish_target == TO_NORM"), .SOURCE("decode of target register"), .CLOCK("engine gate"),
    .NOTE("gated in release 1.1"))
    u_engine_norm (clk_core, engine_on, norm_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("det_re_size, det_re_negative"), .BITS(25), .COPIES(3),
    .ENABLE("finish_target == TO_DET_RE"), .SOURCE("decode of target register"), .CLOCK("engine gate"),
    .NOTE("gated in release 1.1"))
    u_engine_det_re (clk_core, engine_on, det_re_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("det_im_size, det_im_negative"), .BITS(25), .COPIES(3),
    .ENABLE("finish_target == TO_DET_IM"), .SOURCE("decode of target register"), .CLOCK("engine gate"),
    .NOTE("gated in release 1.1"))
    u_engine_det_im (clk_core, engine_on, det_im_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("power_exponent, power_mantissa"), .BITS(16), .COPIES(3),
    .ENABLE("finish_target == TO_POWER"), .SOURCE("decode of target register"), .CLOCK("engine gate"))
    u_engine_power (clk_core, engine_on, power_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("inverse_re, inverse_im"), .BITS(12), .COPIES(6),
    .ENABLE("finish_target == TO_INVERSE_RE or _IM"), .SOURCE("decode of target register"), .CLOCK("engine gate"))
    u_engine_inverse (clk_core, {2{engine_on}}, {inverse_im_load, inverse_re_load});

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("w[k], each under its own target"), .BITS(8), .COPIES(24),
    .ENABLE("lane_target == TO_W0 + k"), .SOURCE("decode of target register"), .CLOCK("engine gate"))
    u_engine_w (clk_core, {8{engine_on}}, w_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("scale1"), .BITS(8), .COPIES(3),
    .ENABLE("lane_target == TO_SCALE1"), .SOURCE("decode of target register"), .CLOCK("engine gate"))
    u_engine_scale1 (clk_core, engine_on, scale1_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("phi"), .BITS(16), .COPIES(3),
    .ENABLE("capture_phi"), .SOURCE("register"), .CLOCK("engine gate"))
    u_engine_phi (clk_core, engine_on, phi_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("norm_mantissa"), .BITS(12), .COPIES(3),
    .ENABLE("normalize_norm"), .SOURCE("register"), .CLOCK("engine gate"))
    u_engine_norm_mantissa (clk_core, engine_on, norm_mantissa_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("det_re_mantissa, det_im_mantissa"), .BITS(11), .COPIES(6),
    .ENABLE("normalize_det_re or _im"), .SOURCE("register"), .CLOCK("engine gate"))
    u_engine_det_mantissa (clk_core, {2{engine_on}}, {det_im_mantissa_load, det_re_mantissa_load});

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("norm_inverse"), .BITS(11), .COPIES(3),
    .ENABLE("capture_norm_inverse"), .SOURCE("register"), .CLOCK("engine gate"))
    u_engine_norm_inverse (clk_core, engine_on, norm_inverse_load);

  load_rate_group #(.UNIT("jacobi_engine"), .REGISTERS("row_two_shift, scale_shift"), .BITS(13), .COPIES(3),
    .ENABLE("divide_second"), .SOURCE("register"), .CLOCK("engine gate"))
    u_engine_shifts (clk_core, engine_on, shifts_load);

  // engine array, on clk_core
  logic [2:0] job_to;
  logic [2:0] cycles_counting;
  logic [2:0] buffer_counting;

  for (genvar e = 0; e < 3; e++) begin : g_array
    assign job_to[e] = `ARRAY.job_accept & (`ARRAY.free_engine == 3'(e));
    assign cycles_counting[e] = `ARRAY.busy[e] & (`ARRAY.engine_cycles[e] != 16'hffff);
    assign buffer_counting[e] = `ARRAY.buffer_full[e] & (`ARRAY.buffer_cycles[e] != 16'hffff);
  end

  load_rate_group #(.UNIT("jacobi_array"), .REGISTERS("engine_slot, engine_group, engine_book [e]"), .BITS(12),
    .COPIES(3), .ENABLE("job_accept & free_engine == e"), .SOURCE("registers, 4 gate levels"))
    u_array_job (clk_core, 3'b111, job_to);

  load_rate_group #(.UNIT("jacobi_array"), .REGISTERS("engine job registers and engine_cycles [e]"), .BITS(28),
    .COPIES(3), .ENABLE("job_accept & free_engine == e | busy[e]"), .SOURCE("registers, 5 gate levels"),
    .NOTE("job registers keep their own enable"))
    u_array_job_cycles (clk_core, 3'b111, job_to | cycles_counting);

  load_rate_group #(.UNIT("jacobi_array"), .REGISTERS("buffer_slot, buffer_group, buffer_matrix, buffer_scales [e]"),
    .BITS(90), .COPIES(3), .ENABLE("buffer_load[e]"), .SOURCE("state decode and a register, 2 gate levels"),
    .NOTE("gated in release 1.1"))
    u_array_buffer (clk_core, 3'b111, `ARRAY.buffer_load);

  load_rate_group #(.UNIT("jacobi_array"), .REGISTERS("buffer_cycles [e]"), .BITS(16), .COPIES(3),
    .ENABLE("buffer_load[e] | buffer_full[e]"), .SOURCE("registers, 3 gate levels"))
    u_array_buffer_cycles (clk_core, 3'b111, `ARRAY.buffer_load | buffer_counting);

  load_rate_group #(.UNIT("jacobi_array"), .REGISTERS("quantize_slot, _group, _book, _index, _tag"), .BITS(21),
    .ENABLE("q_free & |q_request"), .SOURCE("state decodes and registers, 3 gate levels"))
    u_array_quantize (clk_core, 1'b1, `ARRAY.q_free & (|`ARRAY.q_request));

  load_rate_group #(.UNIT("jacobi_array"), .REGISTERS("t_read_slot, t_read_group"), .BITS(10),
    .ENABLE("|t_request"), .SOURCE("state decodes, 2 gate levels"))
    u_array_t_read (clk_core, 1'b1, |`ARRAY.t_request);

  load_rate_group #(.UNIT("jacobi_array"), .REGISTERS("result_cycles"), .BITS(16),
    .ENABLE("write_transfer"), .SOURCE("registers, 3 gate levels"))
    u_array_result_cycles (clk_core, 1'b1, `ARRAY.write_transfer);

  // tracker and combiner
  logic [3:0] sounding_step;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign sounding_step[slot] = `TRACKER.estimate_read & (`TRACKER.estimate_slot == 2'(slot));
  end

  load_rate_group #(.UNIT("channel_tracker"), .REGISTERS("estimate_data, _slot, _group"), .BITS(74),
    .ENABLE("estimate_accept"), .SOURCE("port valid and a register"), .NOTE("gated in release 1.0"))
    u_tracker_estimate (clk_core, 1'b1, `TRACKER.estimate_accept);

  load_rate_group #(.UNIT("channel_tracker"), .REGISTERS("queue entry [k]"), .BITS(75), .COPIES(3),
    .ENABLE("update_valid & queue_tail == k"), .SOURCE("registers, 2 gate levels"), .NOTE("gated in release 1.0"))
    u_tracker_queue (clk_core, 3'b111, {3{`TRACKER.update_valid}} & (3'b001 << `TRACKER.queue_tail));

  load_rate_group #(.UNIT("channel_tracker"), .REGISTERS("sounding_count[s]"), .BITS(8), .COPIES(4),
    .ENABLE("estimate_read & estimate_slot == s"), .SOURCE("registers, 4 gate levels"))
    u_tracker_sounding (clk_core, 4'b1111, sounding_step);

  load_rate_group #(.UNIT("combiner"), .REGISTERS("samples_0, tag_0"), .BITS(61),
    .ENABLE("fft_valid & fft_ready"), .SOURCE("port valid and a register"), .NOTE("gated in release 1.0"))
    u_combiner_input (clk_core, 1'b1, `COMBINER.fft_valid & `COMBINER.fft_ready);

  load_rate_group #(.UNIT("combiner"), .REGISTERS("gain_3"), .BITS(8),
    .ENABLE("valid[2]"), .SOURCE("register"), .CLOCK("combiner gate"))
    u_combiner_gain (clk_core, `COMBINER.pipeline_busy, `COMBINER.valid[2]);

  load_rate_group #(.UNIT("combiner_queue"), .REGISTERS("queue entry [k]"), .BITS(77), .COPIES(4),
    .ENABLE("push & write_pointer == k"), .SOURCE("registers, 3 gate levels"), .NOTE("gated in release 1.0"))
    u_combiner_queue (clk_core, 4'b1111, {4{`COMBINER.u_queue.push}} & (4'b0001 << `COMBINER.u_queue.write_pointer));

  load_rate_group #(.UNIT("combiner_queue"), .REGISTERS("dmp_word"), .BITS(77),
    .ENABLE("from_queue | bypass"), .SOURCE("registers and dmp_ready, 3 gate levels"), .NOTE("gated in release 1.0"))
    u_combiner_head (clk_core, 1'b1, `COMBINER.u_queue.from_queue | `COMBINER.u_queue.bypass);

  // configuration decoder, sequencer, reports and quantizer
  logic [3:0] slot_write;

  for (genvar slot = 0; slot < 4; slot++) begin : g_config
    assign slot_write[slot] = `DECODER.config_write & (`DECODER.header_slot == 2'(slot));
  end

  load_rate_group #(.UNIT("config_decoder"), .REGISTERS("entry_low"), .BITS(32),
    .ENABLE("entry_word & state == ENTRY_LOW"), .SOURCE("FIFO registers and state, 3 gate levels"),
    .NOTE("gated in release 1.1"))
    u_decoder_entry_low (clk_core, 1'b1, `DECODER.entry_word & (`DECODER.state == ENTRY_LOW));

  load_rate_group #(.UNIT("config_decoder"), .REGISTERS("cb_load_address, cb_load_data"), .BITS(72),
    .ENABLE("entry_write"), .SOURCE("FIFO registers and state, 3 gate levels"), .NOTE("gated in release 1.1"))
    u_decoder_cb_load (clk_core, 1'b1, `DECODER.entry_write);

  load_rate_group #(.UNIT("config_decoder"), .REGISTERS("entry_address, entries_left"), .BITS(16),
    .ENABLE("load_start | entry_write"), .SOURCE("FIFO registers, opcode and state, 4 gate levels"),
    .NOTE("shares its process with state"))
    u_decoder_entry_count (clk_core, 1'b1, `DECODER.load_start | `DECODER.entry_write);

  load_rate_group #(.UNIT("config_decoder"), .REGISTERS("track_shift, slot_book, slot_gain [s]"), .BITS(13),
    .COPIES(4), .ENABLE("config_write & header_slot == s"), .SOURCE("FIFO registers, opcode, 4 gate levels"))
    u_decoder_slot (clk_core, 4'b1111, slot_write);

  load_rate_group #(.UNIT("slot_sequencer"), .REGISTERS("job_slot, job_group, job_book"), .BITS(12),
    .ENABLE("job_load"), .SOURCE("registers and job_ready, 3 gate levels"))
    u_sequencer_job (clk_core, 1'b1, `SEQUENCER.job_load);

  load_rate_group #(.UNIT("slot_sequencer"), .REGISTERS("results, longest"), .BITS(24),
    .ENABLE("begin_tracking | running & result_done"), .SOURCE("registers, 3 gate levels"),
    .NOTE("shares its process with slot_cycles"))
    u_sequencer_results (clk_core, 1'b1, `SEQUENCER.begin_tracking | (`SEQUENCER.running & `SEQUENCER.result_done));

  load_rate_group #(.UNIT("slot_sequencer"), .REGISTERS("slot_cycles"), .BITS(16),
    .ENABLE("begin_tracking | running"), .SOURCE("registers, 3 gate levels"))
    u_sequencer_slot_cycles (clk_core, 1'b1, `SEQUENCER.begin_tracking | `SEQUENCER.running);

  load_rate_group #(.UNIT("slot_sequencer"), .REGISTERS("completed_slot, _cycles, _longest"), .BITS(34),
    .ENABLE("last_result"), .SOURCE("registers, 3 gate levels"), .NOTE("gated in release 1.1"))
    u_sequencer_completed (clk_core, 1'b1, `SEQUENCER.last_result);

  load_rate_group #(.UNIT("report_builder"), .REGISTERS("response"), .BITS(32),
    .ENABLE("fb_read_data_valid"), .SOURCE("register"), .NOTE("gated in release 1.1"))
    u_reports_response (clk_core, 1'b1, `REPORTS.fb_read_data_valid);

  load_rate_group #(.UNIT("report_builder"), .REGISTERS("packed_word"), .BITS(32),
    .ENABLE("state == STATUS_FIRST | response_valid"), .SOURCE("registers, 2 gate levels"),
    .NOTE("gated in release 1.1"))
    u_reports_packed (clk_core, 1'b1, (`REPORTS.state == STATUS_FIRST) | `REPORTS.response_valid);

  load_rate_group #(.UNIT("report_builder"), .REGISTERS("fb_read_group"), .BITS(8),
    .ENABLE("read_load"), .SOURCE("registers and tx_free, 5 gate levels"))
    u_reports_group (clk_core, 1'b1, `REPORTS.read_load);

  load_rate_group #(.UNIT("precoder_quantizer"), .REGISTERS("request_slot, _group, _book, _index, _tag"), .BITS(21),
    .ENABLE("quantize_valid & quantize_ready"), .SOURCE("AND of two registers"))
    u_quantizer_request (clk_core, 1'b1, `QUANTIZER.quantize_valid & `QUANTIZER.quantize_ready);

  // MAC link FIFOs
  load_rate_group #(.UNIT("cdc_fifo receive"), .REGISTERS("memory[k]"), .BITS(33), .COPIES(8),
    .ENABLE("write_accept & write_pointer == k"), .SOURCE("mac_rx_valid port and pointers, 5 gate levels"),
    .CLOCK("clk_mac"), .NOTE("named by a crossing in the sign-off configuration"))
    u_rx_memory (clk_mac, 8'hff, {8{`RX_FIFO.write_accept}} & (8'h01 << `RX_FIFO.write_pointer[2:0]));

  load_rate_group #(.UNIT("cdc_fifo receive"), .REGISTERS("read_data"), .BITS(33),
    .ENABLE("read_load"), .SOURCE("pointers and word_take, 6 gate levels"))
    u_rx_read (clk_core, 1'b1, `RX_FIFO.read_load);

  load_rate_group #(.UNIT("cdc_fifo transmit"), .REGISTERS("memory[k]"), .BITS(33), .COPIES(8),
    .ENABLE("write_accept & write_pointer == k"), .SOURCE("report state, tx_free and pointers, 8 gate levels"),
    .NOTE("named by a crossing in the sign-off configuration"))
    u_tx_memory (clk_core, 8'hff, {8{`TX_FIFO.write_accept}} & (8'h01 << `TX_FIFO.write_pointer[2:0]));

  load_rate_group #(.UNIT("cdc_fifo transmit"), .REGISTERS("read_data"), .BITS(33),
    .ENABLE("read_load"), .SOURCE("mac_tx_ready port and pointers, 4 gate levels"), .CLOCK("clk_mac"))
    u_tx_read (clk_mac, 1'b1, `TX_FIFO.read_load);

endmodule
