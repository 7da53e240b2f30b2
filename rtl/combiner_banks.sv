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
  input  logic        select_bottom,
  output logic [31:0] row,
  output logic [15:0] scales
);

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

  // Bank and row selects, one-hot and registered a cycle ahead, so that the select stage holds
  // only the AND-OR in front of the row register. DOUT holds until the next read of its bank,
  // so the bank registers load the tone's words again one edge later and the bottom row is
  // taken from them then. An untracked slot selects no bank and gets the identity row.
  logic [3:0] top_select;
  logic [3:0] bottom_select;
  logic [3:0] scales_select;
  logic       identity_top;
  logic       identity_bottom;

  always_ff @(posedge datapath_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      top_select[slot] <= select_tracked & (select_slot == 2'(slot)) & ~select_bottom;
      bottom_select[slot] <= select_tracked & (select_slot == 2'(slot)) & select_bottom;
      scales_select[slot] <= select_tracked & (select_slot == 2'(slot));
    end
    identity_top <= ~select_tracked & ~select_bottom;
    identity_bottom <= ~select_tracked & select_bottom;
  end

  // row and scale select
  logic [31:0] row_selected;
  logic [15:0] scales_selected;

  always_comb begin
    row_selected = {10'd0, identity_bottom, 15'd0, identity_top, 5'd0};
    scales_selected = 16'd0;
    for (int slot = 0; slot < 4; slot++) begin
      row_selected = row_selected | ({32{top_select[slot]}} & matrix_read[slot][31:0]);
      row_selected = row_selected | ({32{bottom_select[slot]}} & matrix_read[slot][63:32]);
      scales_selected = scales_selected | ({16{scales_select[slot]}} & scales_read[slot]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    row <= row_selected;
    scales <= scales_selected;
  end

endmodule
