// Keep, cancel or reprice, and the action register
module rqd_decider_action
  import rqd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [21:0]                   quote,
  input  logic [QUANTITY_WIDTH-1:0]     size,
  input  logic signed [SCORE_WIDTH-1:0] our_score,
  input  logic                          our_positive,
  input  logic signed [SCORE_WIDTH:0]   keep_threshold,
  input  logic signed [SCORE_WIDTH-1:0] best_score,
  input  logic                          best_positive,
  input  logic [LEVEL_WIDTH-1:0]        best_level,
  output logic                          act_valid,
  output logic [ACT_WIDTH-1:0]          act_data
);

  // decision
  logic                          keep;
  logic                          cancel;
  logic [1:0]                    kind;
  logic [LEVEL_WIDTH-1:0]        our_level;
  logic [LEVEL_WIDTH-1:0]        target;
  logic signed [SCORE_WIDTH-1:0] score;

  assign keep = our_positive && keep_threshold >= (SCORE_WIDTH + 1)'(best_score);
  assign cancel = !our_positive && !best_positive;
  assign our_level = quote[LEVEL_WIDTH-1:0];

  always_comb begin
    if (cancel) begin
      kind = KIND_CANCEL;
      target = our_level;
      score = our_score;
    end else if (keep) begin
      kind = KIND_KEEP;
      target = our_level;
      score = our_score;
    end else begin
      kind = KIND_REPRICE;
      target = best_level;
      score = best_score;
    end
  end

  // sequence number
  logic [SEQUENCE_WIDTH-1:0] sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (in_valid) begin
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // action register, all zero between actions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_data <= '0;
    end else begin
      act_valid <= in_valid;
      act_data <= in_valid ? {kind, quote, target, size, score, sequence_number} : '0;
    end
  end

endmodule
