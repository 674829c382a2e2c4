// Ring configuration node: takes a write to the decider's tables when idle and hands it
// to the core by a four-phase request and acknowledge. Address and data stay held from
// the request until the acknowledge has fallen again.
module rqd_ring_node_config
  import rqd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_rst_n,
  input  logic                      in_valid,
  input  logic [RING_WIDTH-1:0]     in_frame,
  output logic                      out_valid,
  output logic [RING_WIDTH-1:0]     out_frame,
  output logic                      write_request,
  output logic [CFG_ADDR_WIDTH-1:0] write_address,
  output logic [CFG_DATA_WIDTH-1:0] write_data,
  input  logic                      write_ack
);

  logic ack_sync;
  logic idle;
  logic take;

  rqd_sync u_ack_sync (
    .clk      (clk),
    .data_in  (write_ack),
    .data_out (ack_sync)
  );

  assign idle = !write_request && !ack_sync;
  assign take = in_valid
             && in_frame[RING_WRITE_BIT]
             && !in_frame[RING_DONE_BIT]
             && !in_frame[RING_ADDR_LSB+7]
             && idle;

  // frame register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_frame <= in_frame;
    if (take) begin
      out_frame[RING_DONE_BIT] <= 1'b1;
    end
  end

  // request side of the handshake
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      write_request <= 1'b0;
    end else if (take) begin
      write_request <= 1'b1;
    end else if (ack_sync) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= in_frame[RING_ADDR_LSB +: CFG_ADDR_WIDTH];
      write_data <= in_frame[RING_DATA_LSB +: CFG_DATA_WIDTH];
    end
  end

endmodule
