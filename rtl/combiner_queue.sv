// Output queue of the combiner and the credits behind fft_ready.
// The head register drives the dmp_ port and four entries behind it take the tones that
// arrive while the demapper holds dmp_ready low. A tone is counted from its input transfer
// to its output transfer, so fft_ready rises only while every tone in flight has a place.
module combiner_queue #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fft_valid,
  output logic             fft_ready,

  input  logic             result_valid,
  input  logic [WIDTH-1:0] result,

  output logic             dmp_valid,
  input  logic             dmp_ready,
  output logic [WIDTH-1:0] dmp_word
);

  localparam int ENTRIES = 4;
  localparam logic [2:0] CAPACITY = 3'(ENTRIES + 1);

  // credits
  logic       input_transfer;
  logic       output_transfer;
  logic [2:0] used;
  logic [2:0] used_next;

  assign input_transfer = fft_valid & fft_ready;
  assign output_transfer = dmp_valid & dmp_ready;

  always_comb begin
    used_next = used;
    if (input_transfer & ~output_transfer) begin
      used_next = used + 3'd1;
    end else if (output_transfer & ~input_transfer) begin
      used_next = used - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 3'd0;
      fft_ready <= 1'b0;
    end else begin
      used <= used_next;
      fft_ready <= ~fft_ready & (used_next < CAPACITY);
    end
  end

  // queue entries
  logic [WIDTH-1:0] entry [ENTRIES];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  logic head_free;
  logic from_queue;
  logic bypass;
  logic push;

  assign head_free = ~dmp_valid | dmp_ready;
  assign from_queue = head_free & (count != 3'd0);
  assign bypass = head_free & (count == 3'd0) & result_valid;
  assign push = result_valid & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (from_queue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push & ~from_queue) begin
        count <= count + 3'd1;
      end else if (from_queue & ~push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Each entry and the head register load on their own gated clock instead of through enables.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(index))),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= result;
    end

    assign entry[index] = stored;
  end

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_valid <= 1'b0;
    end else if (head_free) begin
      dmp_valid <= from_queue | bypass;
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (from_queue | bypass),
    .scan_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    dmp_word <= from_queue ? entry[read_pointer] : result;
  end

endmodule
