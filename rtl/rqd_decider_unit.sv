// Table values of one level: edge, adverse-selection cost and fill factor
module rqd_decider_unit
  import rqd_pkg::*;
(
  input  logic [15:0][7:0]       edge_table,
  input  logic [15:0][7:0]       adverse_table,
  input  logic [31:0][7:0]       fill_table,
  input  logic                   side,
  input  logic [LEVEL_WIDTH-1:0] relative,
  input  logic [CODE_WIDTH-1:0]  code,
  output logic [7:0]             edge_value,
  output logic [7:0]             fill_value,
  output logic [7:0]             adverse_value
);

  assign edge_value = edge_table[{side, relative}];
  assign adverse_value = adverse_table[{side, relative}];
  assign fill_value = fill_table[code];

endmodule
