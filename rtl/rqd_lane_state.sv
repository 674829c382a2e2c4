// Quote, ladder and origin registers of every (slot, side), and their update words
module rqd_lane_state
  import rqd_pkg::*;
#(
  parameter int QUOTES = 2 * SLOTS
) (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic [4:0]                                   key,
  input  logic [LEVEL_WIDTH-1:0]                       level,
  input  logic                                         quote_write,
  input  logic                                         quote_valid_next,
  input  logic [LEVEL_WIDTH-1:0]                       quote_level_next,
  input  logic [EPOCH_WIDTH-1:0]                       quote_epoch_next,
  input  logic [QUANTITY_WIDTH-1:0]                    quote_ahead_next,
  input  logic [QUANTITY_WIDTH-1:0]                    quote_size_next,
  input  logic                                         ladder_write,
  input  logic [CODE_WIDTH-1:0]                        ladder_code,
  input  logic                                         origin_write,
  output logic [QUOTES-1:0]                            quote_valid,
  output logic [QUOTES-1:0][LEVEL_WIDTH-1:0]           quote_level,
  output logic [QUOTES-1:0][EPOCH_WIDTH-1:0]           quote_epoch,
  output logic [QUOTES-1:0][UPD_WIDTH-1:0]             entry
);

  logic [QUOTES-1:0][QUANTITY_WIDTH-1:0]         quote_ahead;
  logic [QUOTES-1:0][QUANTITY_WIDTH-1:0]         quote_size;
  logic [QUOTES-1:0][LEVEL_WIDTH-1:0]            origin;
  logic [QUOTES*LEVELS-1:0][CODE_WIDTH-1:0]      ladder;

  // quote
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quote_valid <= '0;
      quote_level <= '0;
      quote_epoch <= '0;
      quote_ahead <= '0;
      quote_size <= '0;
    end else if (quote_write) begin
      quote_valid[key] <= quote_valid_next;
      quote_level[key] <= quote_level_next;
      quote_epoch[key] <= quote_epoch_next;
      quote_ahead[key] <= quote_ahead_next;
      quote_size[key] <= quote_size_next;
    end
  end

  // ladder totals, indexed by (slot, side, level)
  // A new code reaches the ladder one edge late through a pending register, because its
  // 256-way fanout does not fit behind the subtract and encode. Until then the update
  // words read it from the pending register, so the ladder looks written at once.
  logic                                  pending_valid;
  logic [SLOT_WIDTH+LEVEL_WIDTH:0]       pending_index;
  logic [CODE_WIDTH-1:0]                 pending_code;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= ladder_write;
    end
  end

  always_ff @(posedge clk) begin
    if (ladder_write) begin
      pending_index <= {key, level};
      pending_code <= ladder_code;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ladder <= '0;
    end else if (pending_valid) begin
      ladder[pending_index] <= pending_code;
    end
  end

  // ladder origin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      origin <= '0;
    end else if (origin_write) begin
      origin[key] <= level;
    end
  end

  // update words; the index is slot x 2 + side, the word has the side above the slot
  for (genvar k = 0; k < QUOTES; k++) begin : g_entry
    logic [LEVELS*CODE_WIDTH-1:0] totals;

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam logic [SLOT_WIDTH+LEVEL_WIDTH:0] INDEX = 8'(k * LEVELS + l);

      assign totals[l*CODE_WIDTH +: CODE_WIDTH] = (pending_valid && pending_index == INDEX) ? pending_code : ladder[k*LEVELS + l];
    end

    assign entry[k] = {totals, origin[k], quote_size[k], quote_ahead[k], quote_level[k], quote_epoch[k], 1'(k % 2), 4'(k / 2)};
  end

endmodule
