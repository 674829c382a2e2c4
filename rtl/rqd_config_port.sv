// Core side of the configuration handshake, driving the decider's configuration inputs.
// After a reset of either domain the request must be seen low once before a write is taken,
// because a request left high by the ring across the reset belongs to a write that is lost.
module rqd_config_port
  import rqd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      write_request,
  input  logic [CFG_ADDR_WIDTH-1:0] write_address,
  input  logic [CFG_DATA_WIDTH-1:0] write_data,
  output logic                      write_ack,
  output logic                      cfg_valid,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [CFG_DATA_WIDTH-1:0] cfg_data,
  output logic                      in_progress
);

  logic request_sync;
  logic armed;
  logic take;

  rqd_sync u_request_sync (
    .clk      (clk),
    .data_in  (write_request),
    .data_out (request_sync)
  );

  assign take = armed && request_sync && !write_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      write_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (take) begin
        write_ack <= 1'b1;
      end else if (!request_sync) begin
        write_ack <= 1'b0;
      end
      cfg_valid <= take;
    end
  end

  // address and data are stable while the request is high
  always_ff @(posedge clk) begin
    if (take) begin
      cfg_addr <= write_address;
      cfg_data <= write_data;
    end
  end

  assign in_progress = request_sync || cfg_valid;

endmodule
