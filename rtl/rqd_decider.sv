// Requote decider partition
// For each quote update from the arbiter we score our level and CANDIDATES nearby
// levels side by side and send keep, cancel or reprice as one 96-bit action. Updates
// wait in a four-entry buffer until an action credit is held, then pass the table
// lookups, two product stages and the best-candidate stage into the action register,
// one update per cycle.
module rqd_decider
  import rqd_pkg::*;
#(
  parameter int CANDIDATES = DECIDER_CANDIDATES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      upd_valid,
  input  logic [UPD_LANE_WIDTH-1:0] upd_data,
  output logic                      upd_credit,
  input  logic                      cfg_valid,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_data,
  output logic                      act_valid,
  output logic [ACT_WIDTH-1:0]      act_data,
  input  logic                      act_credit,
  output logic                      busy,
  output logic                      credit_error,
  input  logic                      scan_en,
  input  logic [DECIDER_CHAINS-1:0] scan_in,
  output logic [DECIDER_CHAINS-1:0] scan_out
);

  // input registers
  logic                      reset_n;
  logic                      in_valid;
  logic [UPD_LANE_WIDTH-1:0] in_data;
  logic                      cfg_write;
  logic [CFG_ADDR_WIDTH-1:0] cfg_address;
  logic [CFG_DATA_WIDTH-1:0] cfg_value;
  logic                      grant;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      cfg_write <= 1'b0;
      grant <= 1'b0;
    end else begin
      in_valid <= upd_valid;
      cfg_write <= cfg_valid;
      grant <= act_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= upd_data;
    cfg_address <= cfg_addr;
    cfg_value <= cfg_data;
  end

  // buffer and credits
  logic                      take;
  logic [UPD_LANE_WIDTH-1:0] take_data;
  logic                      waiting_next;

  rqd_decider_intake u_intake (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .grant        (grant),
    .take         (take),
    .take_data    (take_data),
    .waiting_next (waiting_next),
    .upd_credit   (upd_credit),
    .credit_error (credit_error)
  );

  // configuration tables
  logic [15:0][7:0] edge_table;
  logic [15:0][7:0] adverse_table;
  logic [31:0][7:0] fill_table;
  logic [23:0]      penalty;
  logic [23:0]      hysteresis;

  rqd_decider_tables u_tables (
    .clk           (clk),
    .rst_n         (reset_n),
    .write         (cfg_write),
    .address       (cfg_address),
    .data          (cfg_value),
    .edge_table    (edge_table),
    .adverse_table (adverse_table),
    .fill_table    (fill_table),
    .penalty       (penalty),
    .hysteresis    (hysteresis)
  );

  // lookup stage
  logic                      lookup_valid;
  logic [21:0]               lookup_quote;
  logic [QUANTITY_WIDTH-1:0] lookup_size;
  logic [7:0]                edge_value [CANDIDATES+1];
  logic [7:0]                fill_value [CANDIDATES+1];
  logic [7:0]                adverse_value [CANDIDATES+1];
  logic [LEVEL_WIDTH-1:0]    lookup_level [CANDIDATES];
  logic [23:0]               lookup_penalty;
  logic [23:0]               lookup_hysteresis;

  rqd_decider_evaluate #(
    .CANDIDATES (CANDIDATES)
  ) u_evaluate (
    .clk             (clk),
    .rst_n           (reset_n),
    .take            (take),
    .update          (take_data),
    .edge_table      (edge_table),
    .adverse_table   (adverse_table),
    .fill_table      (fill_table),
    .penalty         (penalty),
    .hysteresis      (hysteresis),
    .valid           (lookup_valid),
    .quote           (lookup_quote),
    .size            (lookup_size),
    .edge_value      (edge_value),
    .fill_value      (fill_value),
    .adverse_value   (adverse_value),
    .candidate_level (lookup_level),
    .penalty_q       (lookup_penalty),
    .hysteresis_q    (lookup_hysteresis)
  );

  // product and score stages
  logic                          product_valid;
  logic                          score_valid;
  logic [21:0]                   score_quote;
  logic [QUANTITY_WIDTH-1:0]     score_size;
  logic signed [SCORE_WIDTH-1:0] score [CANDIDATES+1];
  logic [LEVEL_WIDTH-1:0]        score_level [CANDIDATES];
  logic [23:0]                   score_hysteresis;

  rqd_decider_score #(
    .CANDIDATES (CANDIDATES)
  ) u_score (
    .clk                (clk),
    .rst_n              (reset_n),
    .in_valid           (lookup_valid),
    .in_quote           (lookup_quote),
    .in_size            (lookup_size),
    .edge_value         (edge_value),
    .fill_value         (fill_value),
    .adverse_value      (adverse_value),
    .in_candidate_level (lookup_level),
    .in_penalty         (lookup_penalty),
    .in_hysteresis      (lookup_hysteresis),
    .product_valid      (product_valid),
    .valid              (score_valid),
    .quote              (score_quote),
    .size               (score_size),
    .score              (score),
    .candidate_level    (score_level),
    .hysteresis         (score_hysteresis)
  );

  // select stage
  logic                          select_valid;
  logic [21:0]                   select_quote;
  logic [QUANTITY_WIDTH-1:0]     select_size;
  logic signed [SCORE_WIDTH-1:0] our_score;
  logic                          our_positive;
  logic signed [SCORE_WIDTH:0]   keep_threshold;
  logic signed [SCORE_WIDTH-1:0] best_score;
  logic                          best_positive;
  logic [LEVEL_WIDTH-1:0]        best_level;

  rqd_decider_select #(
    .CANDIDATES (CANDIDATES)
  ) u_select (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (score_valid),
    .in_quote        (score_quote),
    .in_size         (score_size),
    .score           (score),
    .candidate_level (score_level),
    .hysteresis      (score_hysteresis),
    .valid           (select_valid),
    .quote           (select_quote),
    .size            (select_size),
    .our_score       (our_score),
    .our_positive    (our_positive),
    .keep_threshold  (keep_threshold),
    .best_score      (best_score),
    .best_positive   (best_positive),
    .best_level      (best_level)
  );

  // action register
  rqd_decider_action u_action (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (select_valid),
    .quote          (select_quote),
    .size           (select_size),
    .our_score      (our_score),
    .our_positive   (our_positive),
    .keep_threshold (keep_threshold),
    .best_score     (best_score),
    .best_positive  (best_positive),
    .best_level     (best_level),
    .act_valid      (act_valid),
    .act_data       (act_data)
  );

  // clock request
  // Built from next state, so busy is high in every cycle that ends with an update
  // in the buffer or a pipeline stage, the action register or upd_credit to clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b1;
    end else begin
      busy <= waiting_next || take || lookup_valid || product_valid || score_valid || select_valid;
    end
  end

  // Scan chains are inserted after synthesis.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
