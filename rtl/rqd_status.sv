// Core side of the status snapshot handshake
module rqd_status #(
  parameter int STATUS_WIDTH = 141
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    snapshot_request,
  input  logic [STATUS_WIDTH-1:0] status,
  output logic                    snapshot_ack,
  output logic [STATUS_WIDTH-1:0] snapshot
);

  logic request_sync;
  logic capture;

  rqd_sync u_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (request_sync)
  );

  assign capture = request_sync && !snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_sync;
    end
  end

  // held until the next request, long after the ring has copied it
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= status;
    end
  end

endmodule
