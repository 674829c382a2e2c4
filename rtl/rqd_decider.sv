// Requote decider partition
// For each quote update from the arbiter we score our level and CANDIDATES nearby
// levels side by side and send keep, cancel or reprice as one 96-bit action. Updates
// wait in a four-entry buffer until an action credit is held, then pass the unit,
// product and select stages into the action register, one update per cycle.
module rqd_decider
  import rqd_pkg::*;
#(
  parameter int CANDIDATES = 4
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

  // unit stage
  logic                      unit_valid;
  logic [21:0]               unit_quote;
  logic [QUANTITY_WIDTH-1:0] unit_size;
  logic signed [17:0]        our_unit;
  logic signed [17:0]        candidate_unit [CANDIDATES];
  logic [LEVEL_WIDTH-1:0]    unit_level [CANDIDATES];
  logic [23:0]               unit_penalty;
  logic [23:0]               unit_hysteresis;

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
    .valid           (unit_valid),
    .quote           (unit_quote),
    .size            (unit_size),
    .our_unit        (our_unit),
    .candidate_unit  (candidate_unit),
    .candidate_level (unit_level),
    .penalty_q       (unit_penalty),
    .hysteresis_q    (unit_hysteresis)
  );

  // product stage
  logic                          product_valid;
  logic [21:0]                   product_quote;
  logic [QUANTITY_WIDTH-1:0]     product_size;
  logic signed [SCORE_WIDTH-1:0] our_product;
  logic signed [SCORE_WIDTH-1:0] candidate_product [CANDIDATES];
  logic [LEVEL_WIDTH-1:0]        product_level [CANDIDATES];
  logic [23:0]                   product_penalty;
  logic [23:0]                   product_hysteresis;

  rqd_decider_score #(
    .CANDIDATES (CANDIDATES)
  ) u_score (
    .clk                (clk),
    .rst_n              (reset_n),
    .in_valid           (unit_valid),
    .in_quote           (unit_quote),
    .in_size            (unit_size),
    .our_unit           (our_unit),
    .candidate_unit     (candidate_unit),
    .in_candidate_level (unit_level),
    .in_penalty         (unit_penalty),
    .in_hysteresis      (unit_hysteresis),
    .valid              (product_valid),
    .quote              (product_quote),
    .size               (product_size),
    .our_product        (our_product),
    .candidate_product  (candidate_product),
    .candidate_level    (product_level),
    .penalty            (product_penalty),
    .hysteresis         (product_hysteresis)
  );

  // select stage
  logic                          select_valid;
  logic [21:0]                   select_quote;
  logic [QUANTITY_WIDTH-1:0]     select_size;
  logic signed [SCORE_WIDTH-1:0] select_our_product;
  logic                          our_positive;
  logic signed [SCORE_WIDTH:0]   keep_threshold;
  logic signed [SCORE_WIDTH-1:0] best_product;
  logic [LEVEL_WIDTH-1:0]        best_level;
  logic [23:0]                   select_penalty;

  rqd_decider_select #(
    .CANDIDATES (CANDIDATES)
  ) u_select (
    .clk               (clk),
    .rst_n             (reset_n),
    .in_valid          (product_valid),
    .in_quote          (product_quote),
    .in_size           (product_size),
    .in_our_product    (our_product),
    .candidate_product (candidate_product),
    .candidate_level   (product_level),
    .in_penalty        (product_penalty),
    .hysteresis        (product_hysteresis),
    .valid             (select_valid),
    .quote             (select_quote),
    .size              (select_size),
    .our_product       (select_our_product),
    .our_positive      (our_positive),
    .keep_threshold    (keep_threshold),
    .best_product      (best_product),
    .best_level        (best_level),
    .penalty           (select_penalty)
  );

  // action register
  rqd_decider_action u_action (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (select_valid),
    .quote          (select_quote),
    .size           (select_size),
    .our_product    (select_our_product),
    .our_positive   (our_positive),
    .keep_threshold (keep_threshold),
    .best_product   (best_product),
    .best_level     (best_level),
    .penalty        (select_penalty),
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
      busy <= waiting_next || take || unit_valid || product_valid || select_valid;
    end
  end

  // Scan chains are inserted after synthesis.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
