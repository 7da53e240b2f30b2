// Combining-matrix and LLR-scale banks, C0..C3 and L0..L3, with the bank select
module combiner_banks (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read_valid,
  input  logic [1:0]  read_slot,
  input  logic [7:0]  read_group,

  input  logic        w_write_valid,
  output logic        w_write_ready,
  input  logic [1:0]  w_write_slot,
  input  logic [7:0]  w_write_group,
  input  logic [63:0] w_write_matrix,
  input  logic [15:0] w_write_scales,

  input  logic [1:0]  select_slot,
  input  logic        select_tracked,
  output logic [63:0] matrix,
  output logic [15:0] scales
);

  localparam logic [63:0] IDENTITY = 64'h0020_0000_0000_0020;

  // write grant
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // The grant looks at the slot of the offered write, never at its valid, so there is
  // no loop through an arbiter that waits for ready.
  assign w_write_ready = active & ~(read_valid & (read_slot == w_write_slot));

  logic write_transfer;
  assign write_transfer = w_write_valid & w_write_ready;

  // banks and their read registers
  logic [63:0] matrix_read [4];
  logic [15:0] scales_read [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_bank
    logic        read_here;
    logic        write_here;
    logic        enable;
    logic [7:0]  address;
    logic [63:0] matrix_data;
    logic [15:0] scales_data;

    assign read_here = read_valid & (read_slot == slot);
    assign write_here = write_transfer & (w_write_slot == slot);
    assign enable = read_here | write_here;
    assign address = read_here ? read_group : w_write_group;

    sram_256x64 u_matrix (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (w_write_matrix),
      .read_data  (matrix_data)
    );

    sram_256x16 u_scales (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (w_write_scales),
      .read_data  (scales_data)
    );

    // Read data goes straight into these flops: the macro leaves too little of the period for logic.
    logic [63:0] matrix_held;
    logic [15:0] scales_held;

    always_ff @(posedge datapath_clk) begin
      matrix_held <= matrix_data;
      scales_held <= scales_data;
    end

    assign matrix_read[slot] = matrix_held;
    assign scales_read[slot] = scales_held;
  end

  // bank select
  always_ff @(posedge datapath_clk) begin
    if (select_tracked) begin
      matrix <= matrix_read[select_slot];
      scales <= scales_read[select_slot];
    end else begin
      matrix <= IDENTITY;
      scales <= 16'd0;
    end
  end

endmodule
