// Record and level read-modify-write with forwarding from the two previous messages.
// A message reads its record and aggregate words one edge after the input register,
// registers the data, and writes both words back one cycle later. The write of the message
// two ahead lands on the same edge as our read, and the one just ahead lands after it, so
// both results are kept in registers and chosen by address, with the selects worked out a
// cycle early from the addresses alone.
module rqd_lane_rmw
  import rqd_pkg::*;
#(
  parameter int QUOTES = 2 * SLOTS
) (
  input  logic                                  clk,
  input  logic                                  reset_n,

  // message from the input register
  input  logic                                  in_valid,
  input  logic [MSG_WIDTH-1:0]                  in_message,

  // SRAM read data, one edge after the input register
  input  logic [3:0][63:0]                      record_read_data,
  input  logic [1:0][63:0]                      aggregate_read_data,

  // quote registers
  input  logic [QUOTES-1:0]                     quote_valid,
  input  logic [QUOTES-1:0][LEVEL_WIDTH-1:0]    quote_level,
  input  logic [QUOTES-1:0][EPOCH_WIDTH-1:0]    quote_epoch,

  // write-back
  output logic                                  write_valid,
  output logic [HANDLE_WIDTH-1:0]               record_address,
  output logic [63:0]                           record_write_data,
  output logic [7:0]                            aggregate_address,
  output logic [63:0]                           aggregate_write_data,

  // result for the quote registers and change flags
  output logic [4:0]                            key,
  output logic [LEVEL_WIDTH-1:0]                level,
  output logic                                  applied,
  output logic                                  quote_write,
  output logic                                  quote_valid_next,
  output logic [LEVEL_WIDTH-1:0]                quote_level_next,
  output logic [EPOCH_WIDTH-1:0]                quote_epoch_next,
  output logic [QUANTITY_WIDTH-1:0]             quote_ahead_next,
  output logic [QUANTITY_WIDTH-1:0]             quote_size_next,
  output logic                                  flag_value,
  output logic                                  ladder_write,
  output logic [CODE_WIDTH-1:0]                 ladder_code,
  output logic                                  origin_write,

  output logic                                  in_flight,
  output logic                                  unexpected
);

  typedef struct packed {
    logic                      own;
    logic [2:0]                message_type;
    logic [SLOT_WIDTH-1:0]     slot;
    logic                      side;
    logic [LEVEL_WIDTH-1:0]    level;
    logic [HANDLE_WIDTH-1:0]   handle;
    logic [QUANTITY_WIDTH-1:0] quantity;
  } message_t;

  message_t arriving;
  assign arriving = in_message;

  // read stage
  logic     read_valid;
  message_t read_message;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      read_message <= arriving;
    end
  end

  logic [4:0] read_key;
  logic [7:0] read_aggregate_address;

  assign read_key = {read_message.slot, read_message.side};
  assign read_aggregate_address = {read_message.slot, read_message.side, read_message.level};

  // apply stage
  logic                           apply_valid;
  message_t                       apply_message;
  logic [63:0]                    record_data;
  logic [63:0]                    aggregate_data;
  logic                           record_from_newer;
  logic                           record_from_older;
  logic                           aggregate_from_newer;
  logic                           aggregate_from_older;
  logic                           quote_from_newer;
  logic                           stored_quote_valid;
  logic [LEVEL_WIDTH-1:0]         stored_quote_level;
  logic [EPOCH_WIDTH-1:0]         stored_quote_epoch;

  // results of the two previous messages
  logic                           newer_valid;
  logic [HANDLE_WIDTH-1:0]        newer_handle;
  logic [7:0]                     newer_aggregate_address;
  logic [63:0]                    newer_record;
  logic [63:0]                    newer_aggregate;
  logic                           newer_quote_valid;
  logic [LEVEL_WIDTH-1:0]         newer_quote_level;
  logic [EPOCH_WIDTH-1:0]         newer_quote_epoch;
  logic [63:0]                    older_record;
  logic [63:0]                    older_aggregate;

  logic                           apply_writes;
  logic [4:0]                     apply_key;
  logic [7:0]                     apply_aggregate_address;

  assign apply_key = {apply_message.slot, apply_message.side};
  assign apply_aggregate_address = {apply_message.slot, apply_message.side, apply_message.level};

  // Only add, execute, reduce and delete write back, and only they are forwarded. A
  // rejected one writes its words back unchanged.
  assign apply_writes = apply_valid && !apply_message.message_type[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_valid <= 1'b0;
      record_from_newer <= 1'b0;
      record_from_older <= 1'b0;
      aggregate_from_newer <= 1'b0;
      aggregate_from_older <= 1'b0;
      quote_from_newer <= 1'b0;
    end else begin
      apply_valid <= read_valid;
      record_from_newer <= apply_writes && apply_message.handle == read_message.handle;
      record_from_older <= newer_valid && newer_handle == read_message.handle;
      aggregate_from_newer <= apply_writes && apply_aggregate_address == read_aggregate_address;
      aggregate_from_older <= newer_valid && newer_aggregate_address == read_aggregate_address;
      quote_from_newer <= apply_writes && apply_key == read_key;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      apply_message <= read_message;
      record_data <= record_read_data[read_message.handle[8:7]];
      aggregate_data <= aggregate_read_data[read_message.slot[3]];
      stored_quote_valid <= quote_valid[read_key];
      stored_quote_level <= quote_level[read_key];
      stored_quote_epoch <= quote_epoch[read_key];
    end
  end

  // forwarding
  logic [63:0]            record_current;
  logic [63:0]            aggregate_current;
  logic                   current_quote_valid;
  logic [LEVEL_WIDTH-1:0] current_quote_level;
  logic [EPOCH_WIDTH-1:0] current_quote_epoch;

  always_comb begin
    if (record_from_newer) begin
      record_current = newer_record;
    end else if (record_from_older) begin
      record_current = older_record;
    end else begin
      record_current = record_data;
    end
  end

  always_comb begin
    if (aggregate_from_newer) begin
      aggregate_current = newer_aggregate;
    end else if (aggregate_from_older) begin
      aggregate_current = older_aggregate;
    end else begin
      aggregate_current = aggregate_data;
    end
  end

  assign current_quote_valid = quote_from_newer ? newer_quote_valid : stored_quote_valid;
  assign current_quote_level = quote_from_newer ? newer_quote_level : stored_quote_level;
  assign current_quote_epoch = quote_from_newer ? newer_quote_epoch : stored_quote_epoch;

  // rules
  logic accepted;

  rqd_lane_rules u_rules (
    .message_type     (apply_message.message_type),
    .own              (apply_message.own),
    .quantity         (apply_message.quantity),
    .slot             (apply_message.slot),
    .side             (apply_message.side),
    .level            (apply_message.level),
    .record           (record_current),
    .aggregate        (aggregate_current),
    .quote_valid      (current_quote_valid),
    .quote_level      (current_quote_level),
    .quote_epoch      (current_quote_epoch),
    .record_next      (record_write_data),
    .aggregate_next   (aggregate_write_data),
    .accepted         (accepted),
    .quote_write      (quote_write),
    .quote_valid_next (quote_valid_next),
    .quote_level_next (quote_level_next),
    .quote_epoch_next (quote_epoch_next),
    .quote_ahead_next (quote_ahead_next),
    .quote_size_next  (quote_size_next),
    .ladder_write     (ladder_write),
    .ladder_code      (ladder_code)
  );

  // forwarding registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      newer_valid <= 1'b0;
    end else begin
      newer_valid <= apply_writes;
    end
  end

  // The quote forward is chosen by (slot, side) alone, a cycle before the result is known,
  // so it loads the quote after every write-back, changed or not.
  always_ff @(posedge clk) begin
    if (apply_writes) begin
      newer_handle <= apply_message.handle;
      newer_aggregate_address <= apply_aggregate_address;
      newer_record <= record_write_data;
      newer_aggregate <= aggregate_write_data;
      newer_quote_valid <= quote_write ? quote_valid_next : current_quote_valid;
      newer_quote_level <= quote_write ? quote_level_next : current_quote_level;
      newer_quote_epoch <= quote_write ? quote_epoch_next : current_quote_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (newer_valid) begin
      older_record <= newer_record;
      older_aggregate <= newer_aggregate;
    end
  end

  // outputs of the apply stage
  assign write_valid = apply_writes;
  assign record_address = apply_message.handle;
  assign aggregate_address = apply_aggregate_address;
  assign key = apply_key;
  assign level = apply_message.level;
  assign applied = apply_valid && accepted;
  assign flag_value = quote_write ? quote_valid_next : current_quote_valid;
  assign origin_write = apply_valid && apply_message.message_type == TYPE_ORIGIN;
  assign in_flight = read_valid || apply_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unexpected <= 1'b0;
    end else begin
      unexpected <= apply_valid && !accepted;
    end
  end

endmodule
