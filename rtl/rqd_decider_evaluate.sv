// Levels to evaluate and their table values
// Relative positions are taken from the ladder origin, and the candidates are the
// levels whose relative positions lie nearest to ours, nearer first and the lower one
// first at equal distance. Our level is looked up by the code of queue ahead, a
// candidate by its total code. Penalty and hysteresis are captured here with the
// table values, so every update is decided with the configuration of one cycle.
module rqd_decider_evaluate
  import rqd_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      take,
  input  logic [UPD_LANE_WIDTH-1:0] update,
  input  logic [15:0][7:0]          edge_table,
  input  logic [15:0][7:0]          adverse_table,
  input  logic [31:0][7:0]          fill_table,
  input  logic [23:0]               penalty,
  input  logic [23:0]               hysteresis,
  output logic                      valid,
  output logic [21:0]               quote,
  output logic [QUANTITY_WIDTH-1:0] size,
  output logic [7:0]                edge_value [CANDIDATES+1],
  output logic [7:0]                fill_value [CANDIDATES+1],
  output logic [7:0]                adverse_value [CANDIDATES+1],
  output logic [LEVEL_WIDTH-1:0]    candidate_level [CANDIDATES],
  output logic [23:0]               penalty_q,
  output logic [23:0]               hysteresis_q
);

  // candidate order for each relative position of our level
  // The table is a flat vector, entry (ours, n) at bit (ours x CANDIDATES + n) x 3,
  // because Icarus rejects a variable index into nested packed arrays.
  localparam int ORDER_WIDTH = LEVELS * CANDIDATES * LEVEL_WIDTH;

  function automatic logic [ORDER_WIDTH-1:0] build_order();
    logic [ORDER_WIDTH-1:0] table_value;
    int found;
    table_value = '0;
    for (int ours = 0; ours < LEVELS; ours++) begin
      found = 0;
      for (int distance = 1; distance < LEVELS; distance++) begin
        if (ours - distance >= 0 && found < CANDIDATES) begin
          table_value[(ours * CANDIDATES + found) * LEVEL_WIDTH +: LEVEL_WIDTH] = LEVEL_WIDTH'(ours - distance);
          found++;
        end
        if (ours + distance < LEVELS && found < CANDIDATES) begin
          table_value[(ours * CANDIDATES + found) * LEVEL_WIDTH +: LEVEL_WIDTH] = LEVEL_WIDTH'(ours + distance);
          found++;
        end
      end
    end
    return table_value;
  endfunction

  localparam logic [ORDER_WIDTH-1:0] ORDER = build_order();

  // update fields
  logic [1:0]                        lane;
  logic [SLOT_WIDTH-1:0]             slot;
  logic                              side;
  logic [EPOCH_WIDTH-1:0]            epoch;
  logic [LEVEL_WIDTH-1:0]            level;
  logic [QUANTITY_WIDTH-1:0]         ahead;
  logic [QUANTITY_WIDTH-1:0]         our_size;
  logic [LEVEL_WIDTH-1:0]            origin;
  logic [LEVELS-1:0][CODE_WIDTH-1:0] totals;

  assign lane = update[UPD_LANE_LSB +: 2];
  assign slot = update[UPD_SLOT_LSB +: SLOT_WIDTH];
  assign side = update[UPD_SIDE_BIT];
  assign epoch = update[UPD_EPOCH_LSB +: EPOCH_WIDTH];
  assign level = update[UPD_LEVEL_LSB +: LEVEL_WIDTH];
  assign ahead = update[UPD_AHEAD_LSB +: QUANTITY_WIDTH];
  assign our_size = update[UPD_SIZE_LSB +: QUANTITY_WIDTH];
  assign origin = update[UPD_ORIGIN_LSB +: LEVEL_WIDTH];
  assign totals = update[UPD_TOTALS_LSB +: LEVELS * CODE_WIDTH];

  // our level, entry 0
  logic [LEVEL_WIDTH-1:0] our_relative;
  logic [CODE_WIDTH-1:0]  ahead_code;
  logic [7:0]             edge_next [CANDIDATES+1];
  logic [7:0]             fill_next [CANDIDATES+1];
  logic [7:0]             adverse_next [CANDIDATES+1];

  assign our_relative = level - origin;

  rqd_decider_code u_ahead_code (
    .quantity (ahead),
    .code     (ahead_code)
  );

  rqd_decider_unit u_our_unit (
    .edge_table    (edge_table),
    .adverse_table (adverse_table),
    .fill_table    (fill_table),
    .side          (side),
    .relative      (our_relative),
    .code          (ahead_code),
    .edge_value    (edge_next[0]),
    .fill_value    (fill_next[0]),
    .adverse_value (adverse_next[0])
  );

  // candidates, entries 1 and up
  logic [LEVEL_WIDTH-1:0] relative [CANDIDATES];
  logic [LEVEL_WIDTH-1:0] level_next [CANDIDATES];

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
    assign relative[i] = ORDER[(int'(our_relative) * CANDIDATES + i) * LEVEL_WIDTH +: LEVEL_WIDTH];
    assign level_next[i] = relative[i] + origin;

    rqd_decider_unit u_unit (
      .edge_table    (edge_table),
      .adverse_table (adverse_table),
      .fill_table    (fill_table),
      .side          (side),
      .relative      (relative[i]),
      .code          (totals[level_next[i]]),
      .edge_value    (edge_next[i+1]),
      .fill_value    (fill_next[i+1]),
      .adverse_value (adverse_next[i+1])
    );
  end

  // stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    quote <= {lane, slot, side, epoch, level};
    size <= our_size;
    for (int i = 0; i <= CANDIDATES; i++) begin
      edge_value[i] <= edge_next[i];
      fill_value[i] <= fill_next[i];
      adverse_value[i] <= adverse_next[i];
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate_level[i] <= level_next[i];
    end
    penalty_q <= penalty;
    hysteresis_q <= hysteresis;
  end

endmodule
