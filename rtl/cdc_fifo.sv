// Asynchronous FIFO between the MAC and core clocks, Gray pointers.
// Each side sees the other's pointer three flops late (two-flop synchronizer plus one
// register) so that a pointer cleared by a reset of the other side always arrives at
// least as late as that side's link flag, which stops this side first (see link_reset).
module cdc_fifo #(
  parameter int WIDTH        = 33,
  parameter int ADDRESS_BITS = 3
) (
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    write_run,
  input  logic                    write_push,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    write_ready,
  output logic [ADDRESS_BITS:0]   write_free,

  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    read_run,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_data,
  input  logic                    read_take
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDRESS_BITS:0] from_gray(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] binary;
    binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_pointer;
  logic [ADDRESS_BITS:0] read_pointer_next;
  logic [ADDRESS_BITS:0] read_gray;

  // write half

  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] read_pointer_seen;
  logic                  write_accept;

  sync_2ff #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // third flop, holding the pointer already converted to binary
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_synced);
    end
  end

  assign write_free         = (ADDRESS_BITS + 1)'(DEPTH) - (write_pointer - read_pointer_seen);
  assign write_ready        = (write_free != '0) & write_run;
  assign write_accept       = write_push & write_ready;
  assign write_pointer_next = write_pointer + {{ADDRESS_BITS{1'b0}}, write_accept};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // read half

  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] write_pointer_seen;
  logic                  read_valid_q;
  logic                  read_taken;
  logic                  words_waiting;
  logic                  read_load;

  sync_2ff #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_pointer_seen <= '0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_synced);
    end
  end

  assign read_valid         = read_valid_q & read_run;
  assign read_taken         = read_take & read_valid;
  assign words_waiting      = (read_pointer != write_pointer_seen) & read_run;
  assign read_load          = words_waiting & (~read_valid_q | read_taken);
  assign read_pointer_next  = read_pointer + {{ADDRESS_BITS{1'b0}}, read_load};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      if (~read_valid_q | read_taken) begin
        read_valid_q <= words_waiting;
      end
    end
  end

  // The word leaves memory only after its pointer has crossed, so it is stable here.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else if (read_load) begin
      read_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

endmodule
