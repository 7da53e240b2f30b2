// Shared quantizer port of the engines. A request writes the group's feedback index into the
// slot's byte lane of FB and reads the precoder at {book, index} from CB in the same cycle;
// the precoder returns two cycles after the request with the engine's tag. Codebook loads and
// feedback reads use the banks in the cycles that carry no request.
module precoder_quantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cb_load_valid,
  output logic        cb_load_ready,
  input  logic [7:0]  cb_load_address,
  input  logic [63:0] cb_load_data,

  input  logic        fb_read_valid,
  output logic        fb_read_ready,
  input  logic [7:0]  fb_read_group,
  output logic        fb_read_data_valid,
  output logic [31:0] fb_read_data,

  input  logic        quantize_valid,
  output logic        quantize_ready,
  input  logic [1:0]  quantize_slot,
  input  logic [7:0]  quantize_group,
  input  logic [1:0]  quantize_book,
  input  logic [5:0]  quantize_index,
  input  logic [2:0]  quantize_tag,

  output logic        precoder_valid,
  output logic [2:0]  precoder_tag,
  output logic [63:0] precoder_matrix
);

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // request register, emptied every cycle
  logic       request_valid;
  logic [1:0] request_slot;
  logic [7:0] request_group;
  logic [1:0] request_book;
  logic [5:0] request_index;
  logic [2:0] request_tag;

  assign quantize_ready = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= quantize_valid & quantize_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (quantize_valid & quantize_ready) begin
      request_slot <= quantize_slot;
      request_group <= quantize_group;
      request_book <= quantize_book;
      request_index <= quantize_index;
      request_tag <= quantize_tag;
    end
  end

  // Bank access, quantizer first. The ready outputs come from a flop of their own, set when
  // no request is accepted, so that the decoder's timing does not start at request_valid.
  logic bank_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_free <= 1'b0;
    end else begin
      bank_free <= ~(quantize_valid & quantize_ready);
    end
  end

  assign cb_load_ready = bank_free;
  assign fb_read_ready = bank_free;

  logic        cb_enable;
  logic        cb_write;
  logic [7:0]  cb_address;
  logic [63:0] cb_read_data;
  logic        fb_enable;
  logic        fb_write;
  logic [3:0]  fb_byte_enable;
  logic [7:0]  fb_address;
  logic [31:0] fb_write_data;
  logic [31:0] fb_read_word;

  always_comb begin
    if (request_valid) begin
      cb_enable = 1'b1;
      cb_write = 1'b0;
      cb_address = {request_book, request_index};
      fb_enable = 1'b1;
      fb_write = 1'b1;
      fb_address = request_group;
      fb_byte_enable = 4'b0001 << request_slot;
    end else begin
      cb_enable = cb_load_valid & cb_load_ready;
      cb_write = 1'b1;
      cb_address = cb_load_address;
      fb_enable = fb_read_valid & fb_read_ready;
      fb_write = 1'b0;
      fb_address = fb_read_group;
      fb_byte_enable = 4'b0000;
    end
    fb_write_data = {4{2'b00, request_index}};
  end

  sram_256x64 u_codebook (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (cb_enable),
    .write      (cb_write),
    .address    (cb_address),
    .write_data (cb_load_data),
    .read_data  (cb_read_data)
  );

  sram_256x32 u_feedback (
    .clk         (clk),
    .test_mode   (test_mode),
    .enable      (fb_enable),
    .write       (fb_write),
    .byte_enable (fb_byte_enable),
    .address     (fb_address),
    .write_data  (fb_write_data),
    .read_data   (fb_read_word)
  );

  // read data straight into flops
  logic       precoder_pending;
  logic [2:0] precoder_pending_tag;
  logic       feedback_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precoder_pending <= 1'b0;
      precoder_valid <= 1'b0;
      feedback_pending <= 1'b0;
      fb_read_data_valid <= 1'b0;
    end else begin
      precoder_pending <= request_valid;
      precoder_valid <= precoder_pending;
      feedback_pending <= ~request_valid & fb_read_valid & fb_read_ready;
      fb_read_data_valid <= feedback_pending;
    end
  end

  always_ff @(posedge clk) begin
    precoder_pending_tag <= request_tag;
    precoder_tag <= precoder_pending_tag;
    precoder_matrix <= cb_read_data;
    fb_read_data <= fb_read_word;
  end

endmodule
