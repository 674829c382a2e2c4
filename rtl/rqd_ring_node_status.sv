// Ring status node: keeps a copy of the core's status registers and answers reads from it.
// The copy is refreshed by a snapshot handshake that runs without pause, so a read is
// answered in the cycle it passes, from a copy a few ring cycles old.
module rqd_ring_node_status
  import rqd_pkg::*;
#(
  parameter int LANE_STATUS_WIDTH = 35,
  parameter int STATUS_WIDTH = LANES * LANE_STATUS_WIDTH + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    link_rst_n,
  input  logic                    in_valid,
  input  logic [RING_WIDTH-1:0]   in_frame,
  output logic                    out_valid,
  output logic [RING_WIDTH-1:0]   out_frame,
  output logic                    snapshot_request,
  input  logic                    snapshot_ack,
  input  logic [STATUS_WIDTH-1:0] snapshot
);

  logic ack_sync;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic read;
  logic [7:0] address;
  logic [LANE_STATUS_WIDTH-1:0] lane_status;
  logic [CFG_DATA_WIDTH-1:0] read_data;

  rqd_sync u_ack_sync (
    .clk      (clk),
    .data_in  (snapshot_ack),
    .data_out (ack_sync)
  );

  // snapshot handshake
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      snapshot_request <= 1'b0;
      status_copy <= '0;
    end else if (snapshot_request && ack_sync) begin
      snapshot_request <= 1'b0;
      status_copy <= snapshot;
    end else if (!snapshot_request && !ack_sync) begin
      snapshot_request <= 1'b1;
    end
  end

  // register read
  assign address = in_frame[RING_ADDR_LSB +: 8];
  assign read = in_valid
             && !in_frame[RING_WRITE_BIT]
             && !in_frame[RING_DONE_BIT]
             && address[7];
  assign lane_status = status_copy[address[2:1]*LANE_STATUS_WIDTH +: LANE_STATUS_WIDTH];

  always_comb begin
    read_data = '0;
    if (address[6:3] == 4'd0) begin
      if (address[0]) begin
        read_data[15:0] = lane_status[34:19];
      end else begin
        read_data[18:0] = lane_status[18:0];
      end
    end else if (address[6:0] == 7'h08) begin
      read_data[0] = status_copy[STATUS_WIDTH-1];
    end
  end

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
    if (read) begin
      out_frame[RING_DONE_BIT] <= 1'b1;
      out_frame[RING_DATA_LSB +: CFG_DATA_WIDTH] <= read_data;
    end
  end

endmodule
