// Reset handshake of the MAC link. A reset of either domain takes down the halves of both
// CDC FIFOs: the MAC side tells the core that it is alive, the core brings its halves up
// once it sees that, and the MAC side brings its own halves up only after it sees the core's
// link flag. Each side stops using the FIFOs in the cycle in which it sees the other side's
// flag fall, before the other side's cleared pointers can reach it.
module link_reset (
  input  logic clk_core,
  input  logic clk_mac,
  input  logic rst_core_n,
  input  logic core_rst_n,
  input  logic rst_mac_n,
  input  logic test_mode,

  output logic mac_link_rst_n,
  output logic mac_run,
  output logic core_link_rst_n,
  output logic core_run
);

  logic mac_rst_n;
  logic mac_alive;
  logic mac_alive_at_core;
  logic core_link_up;
  logic core_link_at_mac;
  logic mac_link_up;

  // MAC side

  // Either reset port takes the MAC side down at once, so that mac_rx_ready and
  // mac_tx_valid fall in the cycle a core reset asserts. Release waits for the handshake.
  logic mac_port_rst_n;
  assign mac_port_rst_n = rst_mac_n & rst_core_n;

  reset_sync u_mac_reset (
    .clk         (clk_mac),
    .async_rst_n (mac_port_rst_n),
    .test_mode   (test_mode),
    .rst_n       (mac_rst_n)
  );

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      mac_alive <= 1'b0;
    end else begin
      mac_alive <= 1'b1;
    end
  end

  sync_2ff u_core_link_sync (
    .clk      (clk_mac),
    .rst_n    (mac_rst_n),
    .async_in (core_link_up),
    .sync_out (core_link_at_mac)
  );

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      mac_link_up <= 1'b0;
    end else begin
      mac_link_up <= core_link_at_mac;
    end
  end

  // Scan drives the link resets straight from the reset ports.
  assign mac_link_rst_n = test_mode ? mac_rst_n : mac_link_up;
  assign mac_run        = mac_link_up & core_link_at_mac;

  // core side

  sync_2ff u_mac_alive_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (mac_alive),
    .sync_out (mac_alive_at_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_link_up <= 1'b0;
    end else begin
      core_link_up <= mac_alive_at_core;
    end
  end

  assign core_link_rst_n = test_mode ? core_rst_n : core_link_up;
  assign core_run        = core_link_up & mac_alive_at_core;

endmodule
