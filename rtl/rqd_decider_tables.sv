// Coefficient tables written over the ring
module rqd_decider_tables
  import rqd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      write,
  input  logic [CFG_ADDR_WIDTH-1:0] address,
  input  logic [CFG_DATA_WIDTH-1:0] data,
  output logic [15:0][7:0]          edge_table,
  output logic [15:0][7:0]          adverse_table,
  output logic [31:0][7:0]          fill_table,
  output logic [23:0]               penalty,
  output logic [23:0]               hysteresis
);

  // address decode
  logic edge_write;
  logic adverse_write;
  logic fill_write;
  logic penalty_write;
  logic hysteresis_write;

  assign edge_write = write && address[6:4] == 3'b000;
  assign adverse_write = write && address[6:4] == 3'b001;
  assign fill_write = write && address[6:5] == 2'b01;
  assign penalty_write = write && address == 7'h40;
  assign hysteresis_write = write && address == 7'h41;

  // edge and adverse, indexed by {side, relative position}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_table <= '0;
      adverse_table <= '0;
    end else begin
      if (edge_write) begin
        edge_table[address[3:0]] <= data[7:0];
      end
      if (adverse_write) begin
        adverse_table[address[3:0]] <= data[7:0];
      end
    end
  end

  // fill, indexed by queue code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_table <= '0;
    end else if (fill_write) begin
      fill_table[address[4:0]] <= data[7:0];
    end
  end

  // penalty and hysteresis
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      penalty <= '0;
      hysteresis <= '0;
    end else begin
      if (penalty_write) begin
        penalty <= data;
      end
      if (hysteresis_write) begin
        hysteresis <= data;
      end
    end
  end

endmodule
