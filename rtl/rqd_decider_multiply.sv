// Product of a quantity and an 8-bit table value
// The eight partial products are reduced to two rows by four levels of carry-save adders,
// and one adder then forms the product. Yosys maps a plain multiply to a chain of eight
// adders, which took 930 ps at SS for a 20 x 8 product.
module rqd_decider_multiply #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0]   multiplicand,
  input  logic [7:0]         multiplier,
  output logic [WIDTH+7:0]   product
);

  localparam int PRODUCT_WIDTH = WIDTH + 8;

  typedef logic [PRODUCT_WIDTH-1:0] row_t;

  // A carry that leaves the top bit is dropped. The product fits PRODUCT_WIDTH bits, so
  // the sum of the rows modulo 2^PRODUCT_WIDTH is exact.
  function automatic row_t carry_save_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry_save_carry(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // partial products
  row_t partial [8];

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign partial[i] = row_t'(multiplicand & {WIDTH{multiplier[i]}}) << i;
  end

  // eight rows to six
  row_t sum1 [2];
  row_t carry1 [2];

  for (genvar i = 0; i < 2; i++) begin : g_level1
    assign sum1[i] = carry_save_sum(partial[3*i], partial[3*i+1], partial[3*i+2]);
    assign carry1[i] = carry_save_carry(partial[3*i], partial[3*i+1], partial[3*i+2]);
  end

  // six to four
  row_t sum2 [2];
  row_t carry2 [2];

  assign sum2[0] = carry_save_sum(sum1[0], carry1[0], sum1[1]);
  assign carry2[0] = carry_save_carry(sum1[0], carry1[0], sum1[1]);
  assign sum2[1] = carry_save_sum(carry1[1], partial[6], partial[7]);
  assign carry2[1] = carry_save_carry(carry1[1], partial[6], partial[7]);

  // four to three, then two
  row_t sum3;
  row_t carry3;
  row_t sum4;
  row_t carry4;

  assign sum3 = carry_save_sum(sum2[0], carry2[0], sum2[1]);
  assign carry3 = carry_save_carry(sum2[0], carry2[0], sum2[1]);
  assign sum4 = carry_save_sum(sum3, carry3, carry2[1]);
  assign carry4 = carry_save_carry(sum3, carry3, carry2[1]);

  assign product = sum4 + carry4;

endmodule
