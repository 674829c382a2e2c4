// Value per share of one level: edge times fill less adverse-selection cost
module rqd_decider_unit
  import rqd_pkg::*;
(
  input  logic [15:0][7:0]        edge_table,
  input  logic [15:0][7:0]        adverse_table,
  input  logic [31:0][7:0]        fill_table,
  input  logic                    side,
  input  logic [LEVEL_WIDTH-1:0]  relative,
  input  logic [CODE_WIDTH-1:0]   code,
  output logic signed [17:0]      unit
);

  logic [7:0]  edge_value;
  logic [7:0]  adverse_value;
  logic [7:0]  fill_value;
  logic [15:0] fill_edge;

  assign edge_value = edge_table[{side, relative}];
  assign adverse_value = adverse_table[{side, relative}];
  assign fill_value = fill_table[code];

  assign fill_edge = {8'd0, edge_value} * {8'd0, fill_value};

  // Both terms are below 2^16, so the 18-bit difference is exact.
  assign unit = signed'({2'b00, fill_edge}) - signed'({2'b00, adverse_value, 8'd0});

endmodule
