// Level total to its 5-bit half-octave code
module rqd_lane_code
  import rqd_pkg::*;
(
  input  logic [QUANTITY_WIDTH-1:0] total,
  output logic [CODE_WIDTH-1:0]     code
);

  // With the leading one at bit k, the code 2b - 2 + q[b-2] is just {k, q[k-1]}.
  // Totals from 65,536 up saturate at 31.
  logic [15:0] leading;
  logic [3:0]  position;
  logic        half;
  logic        saturated;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      leading[k] = total[k] && (total[15:0] >> (k + 1)) == 16'd0;
    end
  end

  always_comb begin
    position = 4'd0;
    half = leading[0];
    for (int k = 1; k < 16; k++) begin
      position = position | (leading[k] ? 4'(k) : 4'd0);
      half = half | (leading[k] && total[k-1]);
    end
  end

  assign saturated = total[QUANTITY_WIDTH-1:16] != '0;
  assign code = saturated ? 5'd31 : {position, half};

endmodule
