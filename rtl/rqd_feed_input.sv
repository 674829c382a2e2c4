// Feed input register of one channel
module rqd_feed_input
  import rqd_pkg::*;
#(
  parameter int KEPT_WIDTH = FEED_OWN_BIT + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_valid,
  input  logic [FEED_WIDTH-1:0] port_data,
  output logic                  feed_valid,
  output logic [KEPT_WIDTH-1:0] feed_data
);

  // the book builder's own fields above the own flag are never read
  logic unused_fields;
  assign unused_fields = ^port_data[FEED_WIDTH-1:KEPT_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      feed_data <= port_data[KEPT_WIDTH-1:0];
    end
  end

endmodule
