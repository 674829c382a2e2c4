// Best candidate and keep threshold
// Every pair of candidates is compared side by side, and a candidate wins when it is
// above every earlier one and not below any later one, so the earlier candidate wins
// a tie. A chain of comparisons would be too deep for one cycle at six candidates.
// The signs of both scores and our score plus hysteresis are registered here, so the
// action stage has one compare left.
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
  input  logic signed [SCORE_WIDTH-1:0] score [CANDIDATES+1],
  input  logic [LEVEL_WIDTH-1:0]        candidate_level [CANDIDATES],
  input  logic [23:0]                   hysteresis,
  output logic                          valid,
  output logic [21:0]                   quote,
  output logic [QUANTITY_WIDTH-1:0]     size,
  output logic signed [SCORE_WIDTH-1:0] our_score,
  output logic                          our_positive,
  output logic signed [SCORE_WIDTH:0]   keep_threshold,
  output logic signed [SCORE_WIDTH-1:0] best_score,
  output logic                          best_positive,
  output logic [LEVEL_WIDTH-1:0]        best_level
);

  // pairwise ranking, candidate i is score entry i + 1
  // above[i x CANDIDATES + j] is set when candidate i is above candidate j, for j < i.
  // The matrix is flat because Icarus rejects a variable index into nested packed arrays.
  logic [CANDIDATES*CANDIDATES-1:0] above;
  logic [CANDIDATES-1:0]            wins;

  always_comb begin
    above = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < i) begin
          above[i*CANDIDATES+j] = score[i+1] > score[j+1];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && above[i*CANDIDATES+j];
        end else if (j > i) begin
          wins[i] = wins[i] && !above[j*CANDIDATES+i];
        end
      end
    end
  end

  // winner select, exactly one bit of wins is set
  logic signed [SCORE_WIDTH-1:0] best_score_next;
  logic                          best_positive_next;
  logic [LEVEL_WIDTH-1:0]        best_level_next;

  always_comb begin
    best_score_next = '0;
    best_positive_next = 1'b0;
    best_level_next = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      best_score_next = best_score_next | (wins[i] ? score[i+1] : '0);
      best_positive_next = best_positive_next || (wins[i] && score[i+1] > 0);
      best_level_next = best_level_next | (wins[i] ? candidate_level[i] : '0);
    end
  end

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
    our_score <= score[0];
    our_positive <= score[0] > 0;
    keep_threshold <= (SCORE_WIDTH + 1)'(score[0]) + signed'({15'd0, hysteresis});
    best_score <= best_score_next;
    best_positive <= best_positive_next;
    best_level <= best_level_next;
  end

endmodule
