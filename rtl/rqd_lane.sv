// Lane partition. Messages from the crossbar update one order record and one level
// aggregate each, held in six 128x64 SRAMs, and the quote and ladder state of every
// (slot, side) in registers. Each quote that changes is flagged and later sent to the top
// as an update while the lane holds a credit. After reset the lane clears its SRAMs before
// it raises ready.
module rqd_lane
  import rqd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   msg_valid,
  input  logic [MSG_WIDTH-1:0]   msg_data,
  output logic                   upd_valid,
  output logic [UPD_WIDTH-1:0]   upd_data,
  input  logic                   upd_credit,
  output logic                   ready,
  output logic                   busy,
  output logic                   unexpected,
  // Scan chains are inserted after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0] scan_out
);

  localparam int QUOTES = 2 * SLOTS;

  assign scan_out = '0;

  // input registers
  logic                 reset_n;
  logic                 in_valid;
  logic [MSG_WIDTH-1:0] in_message;
  logic                 credit_return;
  logic                 clearing;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      in_valid <= msg_valid && ready;
      credit_return <= upd_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (msg_valid) begin
      in_message <= msg_data;
    end
  end

  // SRAM clear
  logic       clear_write;
  logic [6:0] clear_address;

  rqd_lane_clear u_clear (
    .clk           (clk),
    .reset_n       (reset_n),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .clearing      (clearing),
    .ready         (ready)
  );

  // SRAMs
  // record word: remaining 19:0, epoch 31:20, level 34:32, slot 38:35, side 39, own 40,
  // behind 41, valid 42, zero above
  // aggregate word: total 19:0, queue ahead 39:20, our size 59:40, zero above
  logic [HANDLE_WIDTH-1:0]   in_handle;
  logic [SLOT_WIDTH-1:0]     in_slot;
  logic                      in_side;
  logic [LEVEL_WIDTH-1:0]    in_level;
  logic                      write_valid;
  logic [HANDLE_WIDTH-1:0]   record_address;
  logic [63:0]               record_write_data;
  logic [7:0]                aggregate_address;
  logic [63:0]               aggregate_write_data;
  logic [3:0][63:0]          record_read_data;
  logic [1:0][63:0]          aggregate_read_data;

  assign in_handle = in_message[MSG_HANDLE_LSB +: HANDLE_WIDTH];
  assign in_slot = in_message[MSG_SLOT_LSB +: SLOT_WIDTH];
  assign in_side = in_message[MSG_SIDE_BIT];
  assign in_level = in_message[MSG_LEVEL_LSB +: LEVEL_WIDTH];

  for (genvar bank = 0; bank < 4; bank++) begin : g_record
    rqd_sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (in_valid && in_handle[8:7] == 2'(bank)),
      .read_address  (in_handle[6:0]),
      .read_data     (record_read_data[bank]),
      .write_enable  (clear_write || (write_valid && record_address[8:7] == 2'(bank))),
      .write_address (clear_write ? clear_address : record_address[6:0]),
      .write_data    (clear_write ? '0 : record_write_data)
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_aggregate
    rqd_sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (in_valid && in_slot[3] == 1'(bank)),
      .read_address  ({in_slot[2:0], in_side, in_level}),
      .read_data     (aggregate_read_data[bank]),
      .write_enable  (clear_write || (write_valid && aggregate_address[7] == 1'(bank))),
      .write_address (clear_write ? clear_address : aggregate_address[6:0]),
      .write_data    (clear_write ? '0 : aggregate_write_data)
    );
  end

  // read-modify-write
  logic [QUOTES-1:0]                  quote_valid;
  logic [QUOTES-1:0][LEVEL_WIDTH-1:0] quote_level;
  logic [QUOTES-1:0][EPOCH_WIDTH-1:0] quote_epoch;
  logic [QUOTES-1:0][UPD_WIDTH-1:0]   entry;
  logic [4:0]                         key;
  logic [LEVEL_WIDTH-1:0]             level;
  logic                               applied;
  logic                               quote_write;
  logic                               quote_valid_next;
  logic [LEVEL_WIDTH-1:0]             quote_level_next;
  logic [EPOCH_WIDTH-1:0]             quote_epoch_next;
  logic [QUANTITY_WIDTH-1:0]          quote_ahead_next;
  logic [QUANTITY_WIDTH-1:0]          quote_size_next;
  logic                               flag_value;
  logic                               ladder_write;
  logic [CODE_WIDTH-1:0]              ladder_code;
  logic                               origin_write;
  logic                               in_flight;

  rqd_lane_rmw #(
    .QUOTES (QUOTES)
  ) u_rmw (
    .clk                  (clk),
    .reset_n              (reset_n),
    .in_valid             (in_valid),
    .in_message           (in_message),
    .record_read_data     (record_read_data),
    .aggregate_read_data  (aggregate_read_data),
    .quote_valid          (quote_valid),
    .quote_level          (quote_level),
    .quote_epoch          (quote_epoch),
    .write_valid          (write_valid),
    .record_address       (record_address),
    .record_write_data    (record_write_data),
    .aggregate_address    (aggregate_address),
    .aggregate_write_data (aggregate_write_data),
    .key                  (key),
    .level                (level),
    .applied              (applied),
    .quote_write          (quote_write),
    .quote_valid_next     (quote_valid_next),
    .quote_level_next     (quote_level_next),
    .quote_epoch_next     (quote_epoch_next),
    .quote_ahead_next     (quote_ahead_next),
    .quote_size_next      (quote_size_next),
    .flag_value           (flag_value),
    .ladder_write         (ladder_write),
    .ladder_code          (ladder_code),
    .origin_write         (origin_write),
    .in_flight            (in_flight),
    .unexpected           (unexpected)
  );

  // quote, ladder and origin registers
  rqd_lane_state #(
    .QUOTES (QUOTES)
  ) u_state (
    .clk              (clk),
    .reset_n          (reset_n),
    .key              (key),
    .level            (level),
    .quote_write      (applied && quote_write),
    .quote_valid_next (quote_valid_next),
    .quote_level_next (quote_level_next),
    .quote_epoch_next (quote_epoch_next),
    .quote_ahead_next (quote_ahead_next),
    .quote_size_next  (quote_size_next),
    .ladder_write     (applied && ladder_write),
    .ladder_code      (ladder_code),
    .origin_write     (origin_write),
    .quote_valid      (quote_valid),
    .quote_level      (quote_level),
    .quote_epoch      (quote_epoch),
    .entry            (entry)
  );

  // change flags and updates
  logic pending;

  rqd_lane_sender #(
    .QUOTES (QUOTES)
  ) u_sender (
    .clk           (clk),
    .reset_n       (reset_n),
    .flag_write    (applied),
    .flag_key      (key),
    .flag_value    (flag_value),
    .credit_return (credit_return),
    .entry         (entry),
    .upd_valid     (upd_valid),
    .upd_data      (upd_data),
    .pending       (pending)
  );

  // clock request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b1;
    end else begin
      busy <= clearing || in_valid || in_flight || pending;
    end
  end

endmodule
