// Score products, our size times each unit value
module rqd_decider_score
  import rqd_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [21:0]                  in_quote,
  input  logic [QUANTITY_WIDTH-1:0]    in_size,
  input  logic signed [17:0]           our_unit,
  input  logic signed [17:0]           candidate_unit [CANDIDATES],
  input  logic [LEVEL_WIDTH-1:0]       in_candidate_level [CANDIDATES],
  input  logic [23:0]                  in_penalty,
  input  logic [23:0]                  in_hysteresis,
  output logic                         valid,
  output logic [21:0]                  quote,
  output logic [QUANTITY_WIDTH-1:0]    size,
  output logic signed [SCORE_WIDTH-1:0] our_product,
  output logic signed [SCORE_WIDTH-1:0] candidate_product [CANDIDATES],
  output logic [LEVEL_WIDTH-1:0]       candidate_level [CANDIDATES],
  output logic [23:0]                  penalty,
  output logic [23:0]                  hysteresis
);

  // The penalty is left out here. It is the same for every candidate, so the
  // select stage ranks the bare products and the action stage subtracts it.
  logic signed [QUANTITY_WIDTH:0] size_signed;

  assign size_signed = {1'b0, in_size};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    quote <= in_quote;
    size <= in_size;
    our_product <= SCORE_WIDTH'(size_signed * our_unit);
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate_product[i] <= SCORE_WIDTH'(size_signed * candidate_unit[i]);
    end
    candidate_level <= in_candidate_level;
    penalty <= in_penalty;
    hysteresis <= in_hysteresis;
  end

endmodule
