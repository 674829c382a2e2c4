// Queue size to 5-bit half-octave code
module rqd_decider_code
  import rqd_pkg::*;
(
  input  logic [QUANTITY_WIDTH-1:0] quantity,
  output logic [CODE_WIDTH-1:0]     code
);

  // The code is the position of the leading one followed by the bit below it,
  // which gives 2b - 2 + q[b-2] without an adder. Sizes from 65,536 up saturate.
  logic [15:0] leading;
  logic [3:0]  position;
  logic        fraction;
  logic        saturated;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      leading[k] = quantity[k] && (quantity[15:0] >> (k + 1)) == 16'd0;
    end
  end

  always_comb begin
    position = 4'd0;
    fraction = leading[0];
    for (int k = 1; k < 16; k++) begin
      position = position | (leading[k] ? 4'(k) : 4'd0);
      fraction = fraction | (leading[k] && quantity[k-1]);
    end
  end

  assign saturated = quantity[QUANTITY_WIDTH-1:16] != '0;
  assign code = saturated ? 5'd31 : {position, fraction};

endmodule
