// Message rules of one record and level: acceptance, new words and new quote
module rqd_lane_rules
  import rqd_pkg::*;
(
  input  logic [2:0]                message_type,
  input  logic                      own,
  input  logic [QUANTITY_WIDTH-1:0] quantity,
  input  logic [SLOT_WIDTH-1:0]     slot,
  input  logic                      side,
  input  logic [LEVEL_WIDTH-1:0]    level,
  input  logic [63:0]               record,
  input  logic [63:0]               aggregate,
  input  logic                      quote_valid,
  input  logic [LEVEL_WIDTH-1:0]    quote_level,
  input  logic [EPOCH_WIDTH-1:0]    quote_epoch,
  output logic [63:0]               record_next,
  output logic [63:0]               aggregate_next,
  output logic                      accepted,
  output logic                      quote_write,
  output logic                      quote_valid_next,
  output logic [LEVEL_WIDTH-1:0]    quote_level_next,
  output logic [EPOCH_WIDTH-1:0]    quote_epoch_next,
  output logic [QUANTITY_WIDTH-1:0] quote_ahead_next,
  output logic [QUANTITY_WIDTH-1:0] quote_size_next,
  output logic                      ladder_write,
  output logic [CODE_WIDTH-1:0]     ladder_code
);

  // record word
  typedef struct packed {
    logic [20:0]               spare;
    logic                      valid;
    logic                      behind;
    logic                      own;
    logic                      side;
    logic [SLOT_WIDTH-1:0]     slot;
    logic [LEVEL_WIDTH-1:0]    level;
    logic [EPOCH_WIDTH-1:0]    epoch;
    logic [QUANTITY_WIDTH-1:0] remaining;
  } record_word_t;

  // aggregate word
  typedef struct packed {
    logic [3:0]                spare;
    logic [QUANTITY_WIDTH-1:0] size;
    logic [QUANTITY_WIDTH-1:0] ahead;
    logic [QUANTITY_WIDTH-1:0] total;
  } aggregate_word_t;

  record_word_t    current;
  aggregate_word_t level_state;
  record_word_t    written;
  aggregate_word_t level_written;

  assign current = record;
  assign level_state = aggregate;

  // message class
  logic is_add;
  logic is_partial;
  logic is_delete;
  logic is_origin;

  assign is_add = message_type == TYPE_ADD;
  assign is_partial = message_type == TYPE_EXECUTE || message_type == TYPE_REDUCE;
  assign is_delete = message_type == TYPE_DELETE;
  assign is_origin = message_type == TYPE_ORIGIN;

  // acceptance
  logic                      same_place;
  logic                      quantity_zero;
  logic                      add_carry;
  logic [QUANTITY_WIDTH-1:0] add_total;
  logic                      remaining_short;
  logic [QUANTITY_WIDTH-1:0] remaining_left;
  logic                      remaining_exact;
  logic                      add_ok;
  logic                      remove_ok;

  assign same_place = current.valid && current.slot == slot && current.side == side && current.level == level;
  assign quantity_zero = quantity == '0;
  assign {add_carry, add_total} = {1'b0, level_state.total} + {1'b0, quantity};
  assign {remaining_short, remaining_left} = {1'b0, current.remaining} - {1'b0, quantity};
  assign remaining_exact = current.remaining == quantity;

  assign add_ok = is_add && !current.valid && !quantity_zero && !add_carry && !(own && quote_valid);
  assign remove_ok = same_place && (is_delete || (is_partial && !quantity_zero && !remaining_short));
  assign accepted = add_ok || remove_ok || is_origin;

  // position against our quote
  logic [QUANTITY_WIDTH-1:0] removed;
  logic [QUANTITY_WIDTH-1:0] remove_total;
  logic                      our_order;
  logic                      ahead_of_us;
  logic [QUANTITY_WIDTH-1:0] size_left;
  logic                      size_gone;
  logic                      ahead_short;
  logic [QUANTITY_WIDTH-1:0] ahead_left;

  assign removed = is_delete ? current.remaining : quantity;
  assign remove_total = level_state.total - removed;
  assign our_order = quote_valid && current.own && current.level == quote_level && current.epoch == quote_epoch;
  assign ahead_of_us = quote_valid && current.level == quote_level && !(current.behind && current.epoch == quote_epoch);
  assign size_left = level_state.size - removed;
  assign size_gone = level_state.size == removed;
  assign {ahead_short, ahead_left} = {1'b0, level_state.ahead} - {1'b0, removed};

  // quote
  logic own_add;
  logic own_remove;
  logic ahead_remove;

  assign own_add = add_ok && own;
  assign own_remove = remove_ok && our_order;
  assign ahead_remove = remove_ok && !our_order && ahead_of_us;
  assign quote_write = own_add || own_remove || ahead_remove;

  always_comb begin
    quote_valid_next = quote_valid;
    quote_level_next = quote_level;
    quote_epoch_next = quote_epoch;
    quote_ahead_next = level_state.ahead;
    quote_size_next = level_state.size;
    if (own_add) begin
      quote_valid_next = 1'b1;
      quote_level_next = level;
      quote_epoch_next = quote_epoch + 1'b1;
      quote_ahead_next = level_state.total;
      quote_size_next = quantity;
    end else if (own_remove) begin
      quote_valid_next = !size_gone;
      quote_ahead_next = size_gone ? '0 : level_state.ahead;
      quote_size_next = size_gone ? '0 : size_left;
    end else if (ahead_remove) begin
      quote_ahead_next = ahead_short ? '0 : ahead_left;
    end
  end

  // record
  always_comb begin
    written = current;
    if (add_ok) begin
      written.valid = 1'b1;
      written.behind = !own && quote_valid && quote_level == level;
      written.own = own;
      written.side = side;
      written.slot = slot;
      written.level = level;
      written.epoch = own ? quote_epoch + 1'b1 : quote_epoch;
      written.remaining = quantity;
    end else if (remove_ok) begin
      written.valid = !(is_delete || remaining_exact);
      written.remaining = is_delete ? '0 : remaining_left;
    end
    written.spare = '0;
  end

  // aggregate
  always_comb begin
    level_written = level_state;
    if (add_ok) begin
      level_written.total = add_total;
    end else if (remove_ok) begin
      level_written.total = remove_total;
    end
    if (quote_write) begin
      level_written.ahead = quote_ahead_next;
      level_written.size = quote_size_next;
    end
    level_written.spare = '0;
  end

  assign record_next = written;
  assign aggregate_next = level_written;

  // ladder
  assign ladder_write = add_ok || remove_ok;

  rqd_lane_code u_code (
    .total (is_add ? add_total : remove_total),
    .code  (ladder_code)
  );

endmodule
