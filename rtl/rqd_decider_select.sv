// Best candidate and keep threshold
// Every pair of candidates is compared side by side, and a candidate wins when it is
// above every earlier one and not below any later one, so the earlier candidate wins
// a tie. A chain of comparisons would be too deep for one cycle at six candidates.
// Our score plus hysteresis and penalty is formed here, so the action stage can test
// keep against the best bare product.
module rqd_decider_select
  import rqd_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [21:0]                   in_quote,
  input  logic [QUANTITY_WIDTH-1:0]     in_size,
  input  logic signed [SCORE_WIDTH-1:0] in_our_product,
  input  logic signed [SCORE_WIDTH-1:0] candidate_product [CANDIDATES],
  input  logic [LEVEL_WIDTH-1:0]        candidate_level [CANDIDATES],
  input  logic [23:0]                   in_penalty,
  input  logic [23:0]                   hysteresis,
  output logic                          valid,
  output logic [21:0]                   quote,
  output logic [QUANTITY_WIDTH-1:0]     size,
  output logic signed [SCORE_WIDTH-1:0] our_product,
  output logic                          our_positive,
  output logic signed [SCORE_WIDTH:0]   keep_threshold,
  output logic signed [SCORE_WIDTH-1:0] best_product,
  output logic [LEVEL_WIDTH-1:0]        best_level,
  output logic [23:0]                   penalty
);

  // pairwise ranking
  logic [CANDIDATES-1:0][CANDIDATES-1:0] above;
  logic [CANDIDATES-1:0]                 wins;

  always_comb begin
    above = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < i; j++) begin
        above[i][j] = candidate_product[i] > candidate_product[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && above[i][j];
        end else if (j > i) begin
          wins[i] = wins[i] && !above[j][i];
        end
      end
    end
  end

  // winner select, exactly one bit of wins is set
  logic signed [SCORE_WIDTH-1:0] best_product_next;
  logic [LEVEL_WIDTH-1:0]        best_level_next;

  always_comb begin
    best_product_next = '0;
    best_level_next = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      best_product_next = best_product_next | (wins[i] ? candidate_product[i] : '0);
      best_level_next = best_level_next | (wins[i] ? candidate_level[i] : '0);
    end
  end

  // keep threshold
  logic signed [SCORE_WIDTH:0] margin;

  assign margin = signed'({15'd0, hysteresis}) + signed'({15'd0, in_penalty});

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
    our_product <= in_our_product;
    our_positive <= in_our_product > 0;
    keep_threshold <= (SCORE_WIDTH + 1)'(in_our_product) + margin;
    best_product <= best_product_next;
    best_level <= best_level_next;
    penalty <= in_penalty;
  end

endmodule
