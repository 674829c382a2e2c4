// Scores of our level and the candidates
// A score is size x (edge x fill - adverse x 256), which we form in two registered
// steps so that every multiply has an 8-bit table value on one side. The first step
// registers size x fill and size x adverse, the second multiplies the first by the
// edge and subtracts the second shifted by 8 bits, and the penalty for a candidate.
module rqd_decider_score
  import rqd_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [21:0]                   in_quote,
  input  logic [QUANTITY_WIDTH-1:0]     in_size,
  input  logic [7:0]                    edge_value [CANDIDATES+1],
  input  logic [7:0]                    fill_value [CANDIDATES+1],
  input  logic [7:0]                    adverse_value [CANDIDATES+1],
  input  logic [LEVEL_WIDTH-1:0]        in_candidate_level [CANDIDATES],
  input  logic [23:0]                   in_penalty,
  input  logic [23:0]                   in_hysteresis,
  output logic                          product_valid,
  output logic                          valid,
  output logic [21:0]                   quote,
  output logic [QUANTITY_WIDTH-1:0]     size,
  output logic signed [SCORE_WIDTH-1:0] score [CANDIDATES+1],
  output logic [LEVEL_WIDTH-1:0]        candidate_level [CANDIDATES],
  output logic [23:0]                   hysteresis
);

  localparam int PRODUCT_WIDTH = QUANTITY_WIDTH + 8;

  // size products
  logic [21:0]               product_quote;
  logic [QUANTITY_WIDTH-1:0] product_size;
  logic [PRODUCT_WIDTH-1:0]  fill_product [CANDIDATES+1];
  logic [PRODUCT_WIDTH-1:0]  adverse_product [CANDIDATES+1];
  logic [7:0]                product_edge [CANDIDATES+1];
  logic [LEVEL_WIDTH-1:0]    product_level [CANDIDATES];
  logic [23:0]               product_penalty;
  logic [23:0]               product_hysteresis;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  logic [PRODUCT_WIDTH-1:0] fill_next [CANDIDATES+1];
  logic [PRODUCT_WIDTH-1:0] adverse_next [CANDIDATES+1];

  for (genvar i = 0; i <= CANDIDATES; i++) begin : g_product
    rqd_decider_multiply #(.WIDTH(QUANTITY_WIDTH)) u_fill (
      .multiplicand (in_size),
      .multiplier   (fill_value[i]),
      .product      (fill_next[i])
    );

    rqd_decider_multiply #(.WIDTH(QUANTITY_WIDTH)) u_adverse (
      .multiplicand (in_size),
      .multiplier   (adverse_value[i]),
      .product      (adverse_next[i])
    );
  end

  always_ff @(posedge clk) begin
    product_quote <= in_quote;
    product_size <= in_size;
    for (int i = 0; i <= CANDIDATES; i++) begin
      fill_product[i] <= fill_next[i];
      adverse_product[i] <= adverse_next[i];
      product_edge[i] <= edge_value[i];
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      product_level[i] <= in_candidate_level[i];
    end
    product_penalty <= in_penalty;
    product_hysteresis <= in_hysteresis;
  end

  // scores, entry 0 ours without the penalty
  // We subtract modulo 2^38 on zero-extended terms. Both products are below 2^36
  // and the penalty below 2^24, so the result fits the signed range and is exact.
  logic [SCORE_WIDTH-1:0] score_next [CANDIDATES+1];

  always_comb begin
    for (int i = 0; i <= CANDIDATES; i++) begin
      score_next[i] = SCORE_WIDTH'(fill_product[i]) * SCORE_WIDTH'(product_edge[i])
                    - SCORE_WIDTH'({adverse_product[i], 8'd0})
                    - (i == 0 ? '0 : SCORE_WIDTH'(product_penalty));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    quote <= product_quote;
    size <= product_size;
    for (int i = 0; i <= CANDIDATES; i++) begin
      score[i] <= signed'(score_next[i]);
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate_level[i] <= product_level[i];
    end
    hysteresis <= product_hysteresis;
  end

endmodule
