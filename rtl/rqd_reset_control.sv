// Reset synchronisers and reset registers of both clock domains.
// Each raw reset is synchronised into its own domain and, separately, into the other one.
// The link resets return the two sides of every ring-to-core handshake to idle when
// either domain is reset, and touch nothing else.
module rqd_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_reset_next_n,
  output logic core_reset_n,
  output logic core_link_reset_n,
  output logic ring_reset_n,
  output logic ring_link_reset_n,
  output logic ring_live
);

  logic ring_in_core_n;
  logic ring_reset_next_n;
  logic core_in_ring_n;
  logic ring_settle;

  // core domain
  rqd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_next_n)
  );

  rqd_reset_sync u_ring_in_core_sync (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_in_core_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_next_n;
    core_link_reset_n <= core_reset_next_n & ring_in_core_n;
  end

  // ring domain
  rqd_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_next_n)
  );

  rqd_reset_sync u_core_in_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_in_ring_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_next_n;
    ring_link_reset_n <= ring_reset_next_n & core_in_ring_n;
  end

  // Frames are refused for two more ring edges after the ring reset register rises, so
  // that every frame sampled within three edges of the synchroniser release is lost.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_settle <= 1'b0;
      ring_live <= 1'b0;
    end else begin
      ring_settle <= 1'b1;
      ring_live <= ring_settle;
    end
  end

endmodule
