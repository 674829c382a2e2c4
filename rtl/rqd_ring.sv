// Register ring on ring_clk: input register, configuration node, status node, output register
module rqd_ring
  import rqd_pkg::*;
#(
  parameter int STATUS_WIDTH = LANES * 35 + 1
) (
  input  logic                      ring_clk,
  input  logic                      ring_reset_n,
  input  logic                      ring_link_reset_n,
  input  logic                      ring_live,
  input  logic                      ring_in_valid,
  input  logic [RING_WIDTH-1:0]     ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_WIDTH-1:0]     ring_out_data,
  output logic                      write_request,
  output logic [CFG_ADDR_WIDTH-1:0] write_address,
  output logic [CFG_DATA_WIDTH-1:0] write_data,
  input  logic                      write_ack,
  output logic                      snapshot_request,
  input  logic                      snapshot_ack,
  input  logic [STATUS_WIDTH-1:0]   snapshot
);

  logic input_valid;
  logic [RING_WIDTH-1:0] input_frame;
  logic config_valid;
  logic [RING_WIDTH-1:0] config_frame;
  logic status_valid;
  logic [RING_WIDTH-1:0] status_frame;

  // input register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid && ring_live;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_frame <= ring_in_data;
  end

  rqd_ring_node_config u_config_node (
    .clk           (ring_clk),
    .rst_n         (ring_reset_n),
    .link_rst_n    (ring_link_reset_n),
    .in_valid      (input_valid),
    .in_frame      (input_frame),
    .out_valid     (config_valid),
    .out_frame     (config_frame),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ack     (write_ack)
  );

  rqd_ring_node_status #(
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_status_node (
    .clk              (ring_clk),
    .rst_n            (ring_reset_n),
    .link_rst_n       (ring_link_reset_n),
    .in_valid         (config_valid),
    .in_frame         (config_frame),
    .out_valid        (status_valid),
    .out_frame        (status_frame),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= status_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= status_frame;
  end

endmodule
