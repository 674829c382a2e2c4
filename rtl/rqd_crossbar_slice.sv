// Crossbar slice of one lane. Every cycle it takes the feed messages addressed to its lane,
// up to four, in channel order from its round-robin pointer. The oldest message goes to
// the output register that drives the lane and the rest into a 16-entry FIFO. A message
// that finds no room is dropped and starts a replay, which empties the slice at once.
module rqd_crossbar_slice
  import rqd_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0,
  parameter int KEPT_WIDTH = FEED_OWN_BIT + 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [LANES-1:0]                 feed_valid,
  input  logic [LANES-1:0][KEPT_WIDTH-1:0] feed_data,
  input  logic                             lane_ready,
  input  logic                             resync_wait,
  input  logic                             resync_armed,
  output logic                             msg_valid,
  output logic [MSG_WIDTH-1:0]             msg_data,
  output logic [2:0]                       drop_count,
  output logic                             overflow,
  output logic                             resync_done,
  output logic                             pending
);

  localparam int POINTER_WIDTH = $clog2(SLICE_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  logic [MSG_WIDTH-1:0] fifo [SLICE_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0] fifo_count;
  logic [1:0] channel_pointer;

  logic [LANES-1:0] addressed;
  logic [LANES-1:0][MSG_WIDTH-1:0] compact;
  logic [LANES-1:0] accept;
  logic [LANES-1:0][1:0] accept_rank;
  logic [2:0] accept_total;
  logic waiting;
  logic [1:0] channel;
  logic is_sync;
  logic [COUNT_WIDTH:0] room;

  logic fifo_empty;
  logic [2:0] push_total;
  logic [LANES-1:0] push;
  logic [LANES-1:0][POINTER_WIDTH-1:0] push_slot;
  logic [MSG_WIDTH-1:0] first_message;
  logic [MSG_WIDTH-1:0] head_message;
  logic [LANES-1:0][MSG_WIDTH-1:0] bank_data;
  logic [LANES-1:0] bank_write;
  logic [LANES-1:0][POINTER_WIDTH-3:0] entry_write;

  // decode and compact
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      addressed[index] = feed_valid[index] && (feed_data[index][FEED_LANE_LSB +: 2] == LANE);
      compact[index] = {feed_data[index][FEED_OWN_BIT:FEED_TYPE_LSB], feed_data[index][FEED_SLOT_LSB+SLOT_WIDTH-1:0]};
    end
  end

  // classify in round-robin order
  always_comb begin
    accept = '0;
    accept_rank = '0;
    accept_total = '0;
    drop_count = '0;
    overflow = 1'b0;
    resync_done = 1'b0;
    waiting = resync_wait;
    channel = '0;
    is_sync = 1'b0;
    room = (COUNT_WIDTH + 1)'(SLICE_DEPTH + 1) - {1'b0, fifo_count};

    for (int position = 0; position < LANES; position++) begin
      channel = channel_pointer + 2'(position);
      is_sync = feed_data[channel][FEED_TYPE_LSB +: 3] == TYPE_SYNC;
      if (addressed[channel]) begin
        if (waiting) begin
          // The armed flag is from the last cycle, so it does not count after a drop in this one.
          if (is_sync && lane_ready && resync_armed && !overflow) begin
            waiting = 1'b0;
            resync_done = 1'b1;
          end else if (!is_sync) begin
            drop_count = drop_count + 3'd1;
          end
        end else if (!is_sync) begin
          if (!lane_ready) begin
            drop_count = drop_count + 3'd1;
          end else if ((COUNT_WIDTH + 1)'(accept_total) < room) begin
            accept[channel] = 1'b1;
            accept_rank[channel] = accept_total[1:0];
            accept_total = accept_total + 3'd1;
          end else begin
            drop_count = drop_count + 3'd1;
            overflow = 1'b1;
            waiting = 1'b1;
          end
        end
      end
    end
  end

  // FIFO write slots
  assign fifo_empty = fifo_count == '0;

  always_comb begin
    first_message = '0;
    push_total = accept_total;
    if (fifo_empty && accept_total != '0) begin
      push_total = accept_total - 3'd1;
    end
    for (int index = 0; index < LANES; index++) begin
      push[index] = accept[index] && !(fifo_empty && accept_rank[index] == 2'd0);
      push_slot[index] = write_pointer + POINTER_WIDTH'(accept_rank[index]) - POINTER_WIDTH'(fifo_empty);
      if (accept[index] && accept_rank[index] == 2'd0) begin
        first_message = first_message | compact[index];
      end
    end
  end


  // Pushes of one cycle go to consecutive entries, so each entry takes its message from
  // one of four bank buses (entry modulo 4) instead of from every channel.
  always_comb begin
    bank_data = '0;
    bank_write = '0;
    entry_write = '0;
    for (int index = 0; index < LANES; index++) begin
      if (push[index]) begin
        bank_data[push_slot[index][1:0]] = bank_data[push_slot[index][1:0]] | compact[index];
        bank_write[push_slot[index][1:0]] = 1'b1;
        entry_write[push_slot[index][1:0]] = push_slot[index][POINTER_WIDTH-1:2];
      end
    end
  end

  // held writes
  // A cycle's pushes are registered and written one cycle later, so that the write gates'
  // enables come from flops. The gates see the clock ahead of the registers they feed, and
  // the classification above left them too little of the cycle. Until its word is written,
  // an entry is read from these registers.
  logic [LANES-1:0][MSG_WIDTH-1:0] held_data;
  logic [LANES-1:0] held_write;
  logic [LANES-1:0][POINTER_WIDTH-3:0] held_entry;
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= '0;
    end else begin
      held_write <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= bank_data;
    held_entry <= entry_write;
  end

  assign read_bank = read_pointer[1:0];

  always_comb begin
    head_message = fifo[read_pointer];
    if (held_write[read_bank] && held_entry[read_bank] == read_pointer[POINTER_WIDTH-1:2]) begin
      head_message = held_data[read_bank];
    end
  end

  // FIFO storage
  // Each entry is clocked through its own write gate instead of a hold multiplexer, since
  // the kit has no enable flop.
  for (genvar entry = 0; entry < SLICE_DEPTH; entry++) begin : g_entry
    logic write_enable;
    logic write_clk;
    logic [MSG_WIDTH-1:0] word;

    assign write_enable = held_write[entry % LANES] && held_entry[entry % LANES] == (POINTER_WIDTH-2)'(entry / LANES);

    rqd_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      word <= held_data[entry % LANES];
    end

    assign fifo[entry] = word;
  end

  // FIFO pointers and output register
  always_ff @(posedge clk) begin
    if (!rst_n || overflow) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fifo_count <= '0;
      msg_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push_total);
      if (!fifo_empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count - COUNT_WIDTH'(!fifo_empty) + COUNT_WIDTH'(push_total);
      msg_valid <= !fifo_empty || accept_total != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!fifo_empty) begin
      msg_data <= head_message;
    end else if (accept_total != '0) begin
      msg_data <= first_message;
    end
  end

  // The pointer moves on every message addressed to this lane, taken or not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_pointer <= '0;
    end else if (addressed != '0) begin
      channel_pointer <= channel_pointer + 2'd1;
    end
  end

  assign pending = msg_valid || !fifo_empty;

endmodule
