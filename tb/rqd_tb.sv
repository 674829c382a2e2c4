`timescale 1ns / 1ps

// Self-checking testbench of rqd_top, one run per +test
module rqd_tb;
  import rqd_pkg::*;
  import rqd_model_pkg::*;

  // design ports
  logic clk = 0;
  logic rst_n = 0;
  logic [3:0] feed_valid = '0;
  logic [127:0] feed_data [CHANNELS];
  logic [3:0] feed_resync;
  logic act_valid;
  logic [95:0] act_data;
  logic act_credit = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [33:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [33:0] ring_out_data;
  logic scan_en = 0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  rqd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .feed0_valid    (feed_valid[0]),
    .feed1_valid    (feed_valid[1]),
    .feed2_valid    (feed_valid[2]),
    .feed3_valid    (feed_valid[3]),
    .feed0_data     (feed_data[0]),
    .feed1_data     (feed_data[1]),
    .feed2_data     (feed_data[2]),
    .feed3_data     (feed_data[3]),
    .feed_resync    (feed_resync),
    .act_valid      (act_valid),
    .act_data       (act_data),
    .act_credit     (act_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  string first_reset = "alone";
  int seed = 1;
  real period_ns = 0.9697;
  int errors = 0;
  top_model model;
  random_source rng;

  localparam real RING_PERIOD_NS = 8.0;
  localparam real RESET_NS = 2 * RING_PERIOD_NS;

  // clocks
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9697;
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  end

  // The ring clock is offset so that its edges never meet a core edge.
  initial begin
    #1.003;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  function automatic void fail(string text);
    if (errors >= 20)
      return;
    errors++;
    $display("BENCH FAIL %0.1f ns edge %0d: %s", $realtime, core_edge, text);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish(0);
    end
  endfunction

  // core edges and reset release
  int core_edge = 0;
  bit core_up = 0;
  int core_e0 = 0;
  bit core_reset_held = 1;

  // A domain that starts from random contents is not known until its first reset.
  bit core_known = 1;
  bit ring_known = 1;

  always @(posedge clk) begin
    core_edge = core_edge + 1;
    if (!rst_n) begin
      core_up = 0;
      core_known = 1;
    end else if (!core_up && core_known) begin
      core_up = 1;
      core_e0 = core_edge;
      core_reset_held = 0;
      model.core_release(core_edge);
    end
  end

  // ring edges and reset release
  int ring_edge = 0;
  bit ring_up = 0;
  int ring_e0 = 0;
  int ring_resets = 0;
  int ring_sample_core_edge = 0;

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    if (!ring_rst_n) begin
      if (ring_up || !ring_known)
        ring_resets++;
      ring_up = 0;
      ring_known = 1;
    end else if (!ring_up && ring_known) begin
      ring_up = 1;
      ring_e0 = ring_edge;
    end
    if (ring_in_valid)
      ring_sample_core_edge = core_edge;
  end

  function automatic int edges_for_ns(real ns);
    return int'(ns / period_ns) + 1;
  endfunction

  function automatic int edges_for_ring_cycles(int cycles);
    return edges_for_ns(cycles * RING_PERIOD_NS);
  endfunction

  // ------------------------------------------------------------------
  // feed

  message_t pending [CHANNELS];
  bit pending_valid [CHANNELS];
  message_t lane_script [LANES][$];
  int script_turn = 0;

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_RANDOM,
    TRAFFIC_WORKLOAD
  } traffic_t;

  traffic_t traffic = TRAFFIC_OFF;
  int traffic_percent = 60;
  int traffic_hot = 50;
  int traffic_unexpected = 2;
  bit [3:0] traffic_lanes = 4'hf;
  int traffic_fifo_limit = 10;
  int workload_turn = 0;
  int workload_key [LANES];

  function automatic message_t make_message(bit [2:0] kind, int lane, int slot, int side, int level, int handle, int quantity, bit own);
    message_t message;
    message.own = own;
    message.message_type = kind;
    message.lane = lane[1:0];
    message.slot = slot[3:0];
    message.side = side[0];
    message.level = level[2:0];
    message.handle = handle[8:0];
    message.quantity = quantity[19:0];
    return message;
  endfunction

  function automatic void send(int channel, message_t message);
    if (pending_valid[channel])
      fail($sformatf("bench: channel %0d given two messages in one cycle", channel));
    pending[channel] = message;
    pending_valid[channel] = 1;
  endfunction

  function automatic int free_channel();
    for (int i = 0; i < CHANNELS; i++) begin
      int channel = (script_turn + i) % CHANNELS;
      if (!pending_valid[channel])
        return channel;
    end
    return -1;
  endfunction

  // one scripted message per lane and cycle, on rotating channels
  function automatic void script_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      int channel;
      if (lane_script[lane].size() == 0)
        continue;
      channel = free_channel();
      if (channel < 0)
        break;
      send(channel, lane_script[lane].pop_front());
      script_turn++;
    end
    script_turn++;
  endfunction

  function automatic bit scripts_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_script[lane].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int probe_handle(int lane, bit want_live, int hot);
    for (int tries = 0; tries < 24; tries++) begin
      int handle = rng.chance(hot) ? rng.below(32) : rng.below(RECORDS);
      if (model.lanes[lane].records[handle].valid == want_live)
        return handle;
    end
    return -1;
  endfunction

  function automatic int own_handle(int lane, int key);
    lane_model book = model.lanes[lane];
    for (int handle = 0; handle < RECORDS; handle++) begin
      record_t record = book.records[handle];
      if (record.valid && record.own && quote_key(record.slot, record.side) == key && book.is_our_order(record, key))
        return handle;
    end
    return -1;
  endfunction

  function automatic message_t removal(int lane, int handle);
    record_t record = model.lanes[lane].records[handle];
    int roll = rng.below(100);
    bit [2:0] kind = (roll < 40) ? TYPE_EXECUTE : (roll < 70) ? TYPE_REDUCE : TYPE_DELETE;
    int quantity = (kind == TYPE_DELETE) ? rng.below(4096) : rng.between(1, int'(record.remaining));
    if (kind != TYPE_DELETE && rng.chance(60) && record.remaining > 2)
      quantity = rng.between(1, int'(record.remaining) / 2);
    return make_message(kind, lane, record.slot, record.side, record.level, handle, quantity, record.own);
  endfunction

  // every kind of message that a lane must refuse
  localparam int UNEXPECTED_KINDS = 11;

  function automatic message_t unexpected_message(int lane, int kind_choice);
    int slot = rng.below(SLOTS);
    int side = rng.below(2);
    int live = probe_handle(lane, 1, 0);
    int free = probe_handle(lane, 0, 0);
    record_t record;
    if (live >= 0)
      record = model.lanes[lane].records[live];
    case (kind_choice)
      0: return make_message(3'd5, lane, slot, side, rng.below(8), rng.below(RECORDS), rng.below(1000), 0);
      1: return make_message(3'd6, lane, slot, side, rng.below(8), rng.below(RECORDS), rng.below(1000), 0);
      2: if (free >= 0) return make_message(TYPE_EXECUTE, lane, slot, side, rng.below(8), free, rng.between(1, 100), 0);
      3: if (free >= 0) return make_message(TYPE_DELETE, lane, slot, side, rng.below(8), free, 0, 0);
      4: if (live >= 0) return make_message(TYPE_ADD, lane, slot, side, rng.below(8), live, rng.between(1, 100), 0);
      5: if (live >= 0) return make_message(TYPE_REDUCE, lane, record.slot, record.side, record.level, live, int'(record.remaining) + 1, record.own);
      6: if (live >= 0) return make_message(TYPE_DELETE, lane, record.slot, record.side, record.level + 3'd1, live, 0, record.own);
      7: if (live >= 0) return make_message(TYPE_EXECUTE, lane, record.slot, ~record.side, record.level, live, 1, record.own);
      8: if (free >= 0) return make_message(TYPE_ADD, lane, slot, side, rng.below(8), free, 0, 0);
      9: if (live >= 0) return make_message(TYPE_EXECUTE, lane, record.slot, record.side, record.level, live, 0, record.own);
      10: if (live >= 0) return make_message(TYPE_REDUCE, lane, record.slot + 4'd1, record.side, record.level, live, 1, record.own);
      default: ;
    endcase
    return make_message(3'd5, lane, slot, side, 0, 0, 0, 0);
  endfunction

  function automatic message_t random_message(int lane);
    lane_model book = model.lanes[lane];
    int roll = rng.below(100);
    int slot = rng.chance(traffic_hot) ? rng.below(2) : rng.below(SLOTS);
    int side = rng.below(2);
    int key = quote_key(slot, side);
    int handle;
    int level;
    int quantity;

    if (roll < 2)
      return make_message(TYPE_ORIGIN, lane, slot, side, rng.below(8), rng.below(RECORDS), 0, 0);
    if (roll < 2 + traffic_unexpected)
      return unexpected_message(lane, rng.below(UNEXPECTED_KINDS));
    if (roll < 14 && !book.quote_valid[key]) begin
      handle = probe_handle(lane, 0, traffic_hot);
      if (handle >= 0)
        return make_message(TYPE_ADD, lane, slot, side, rng.below(8), handle, rng.between(50, 4000), 1);
    end
    if (roll < 18 && book.quote_valid[key]) begin
      handle = own_handle(lane, key);
      if (handle >= 0)
        return removal(lane, handle);
    end
    if ((roll < 58 || book.live_records < 24) && book.live_records < 400) begin
      handle = probe_handle(lane, 0, traffic_hot);
      level = (book.quote_valid[key] && rng.chance(60)) ? int'(book.quote_level[key]) : rng.below(8);
      quantity = rng.chance(5) ? rng.between(20000, 70000) : rng.between(1, 1500);
      if (handle >= 0)
        return make_message(TYPE_ADD, lane, slot, side, level, handle, quantity, 0);
    end
    handle = probe_handle(lane, 1, traffic_hot);
    if (handle >= 0)
      return removal(lane, handle);
    return make_message(TYPE_ORIGIN, lane, slot, side, rng.below(8), 0, 0, 0);
  endfunction

  function automatic void random_traffic();
    int load [LANES];
    for (int lane = 0; lane < LANES; lane++)
      load[lane] = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (pending_valid[channel])
        load[pending[channel].lane]++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int lane = rng.below(LANES);
      if (pending_valid[channel] || !rng.chance(traffic_percent) || !traffic_lanes[lane])
        continue;
      if (!model.pointer_known[lane] && load[lane] > 0)
        continue;
      if (model.fifo[lane].size() + load[lane] + 1 > traffic_fifo_limit)
        continue;
      load[lane]++;
      send(channel, random_message(lane));
    end
  endfunction

  // Every message of the workload changes a quoted (slot, side) and keeps
  // the quote, so each lane always has an update to send. Records of a
  // (slot, side) use handles key x 16 to key x 16 + 15, ours at the first.
  function automatic message_t workload_message(int lane);
    lane_model book = model.lanes[lane];
    int key = workload_key[lane];
    int handle = key * 16 + rng.between(1, 15);
    record_t record = book.records[handle];
    int level;
    workload_key[lane] = (key + 1 + rng.below(3)) % QUOTES;
    if (rng.chance(2))
      return make_message(TYPE_ORIGIN, lane, key / 2, key % 2, rng.below(8), 0, 0, 0);
    if (!record.valid) begin
      level = rng.chance(50) ? int'(book.quote_level[key]) : rng.below(8);
      return make_message(TYPE_ADD, lane, key / 2, key % 2, level, handle, rng.between(100, 1000), 0);
    end
    return removal(lane, handle);
  endfunction

  function automatic void workload_traffic();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (!pending_valid[channel])
        send(channel, workload_message((channel + workload_turn) % LANES));
    workload_turn++;
  endfunction

  int messages_sent = 0;
  int last_feed_edge = 0;
  int capture_edge [KEYS];

  function automatic void drive_feed();
    message_t messages [CHANNELS];
    bit valid [CHANNELS];
    string problem;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      valid[channel] = pending_valid[channel];
      messages[channel] = pending[channel];
      feed_valid[channel] = pending_valid[channel];
      if (pending_valid[channel]) begin
        feed_data[channel] = {rng.next(), rng.next(), 21'(rng.next()), pending[channel]};
        messages_sent++;
        last_feed_edge = core_edge + 1;
        capture_edge[pending[channel].lane * QUOTES + quote_key(pending[channel].slot, pending[channel].side)] = core_edge + 1;
      end
      pending_valid[channel] = 0;
    end
    problem = model.feed(messages, valid, core_edge + 1);
    if (problem != "")
      fail({"bench: ", problem});
  endfunction

  // ------------------------------------------------------------------
  // action credits and actions

  typedef enum int {
    CREDIT_FULL,
    CREDIT_SLOW,
    CREDIT_NONE
  } credit_t;

  credit_t credit_mode = CREDIT_FULL;
  int grants = 0;
  int actions = 0;
  int forced_grants = 0;
  bit [2:0] reset_grants = 0;
  int action_count = 0;
  int kind_count [3] = '{0, 0, 0};
  bit actions_forbidden = 0;
  int last_action_core_edge = 0;
  int action_edges [$];
  int action_keys [$];
  action_t recorded_actions [$];
  bit record_action_edges = 0;
  int window_first = 0;
  int window_last = -1;
  int window_actions = 0;

  function automatic int outstanding();
    return grants - actions;
  endfunction

  function automatic bit core_judged();
    return core_up && !core_reset_held && core_edge >= core_e0 + 3;
  endfunction

  function automatic void observe_core();
    action_t action;
    string problem;
    if (!core_judged())
      return;

    if (act_valid) begin
      action = act_data;
      if (actions_forbidden)
        fail({"action where none may appear: ", action_text(action)});
      if (outstanding() <= 0)
        fail({"action without an action credit: ", action_text(action)});
      actions++;
      if (action.sequence_number != action_count[10:0])
        fail($sformatf("action sequence %0d, expected %0d", action.sequence_number, action_count[10:0]));
      action_count++;
      if (action.kind < 3)
        kind_count[action.kind]++;
      problem = model.check_action(action, core_edge);
      if (problem != "")
        fail(problem);
      last_action_core_edge = core_edge;
      if (record_action_edges) begin
        action_edges.push_back(core_edge);
        action_keys.push_back(int'(action.instr) * 2 + int'(action.side));
        recorded_actions.push_back(action);
      end
      if (core_edge >= window_first && core_edge <= window_last)
        window_actions++;
    end

    // resync bits settle a few edges after the capture that changes them
    if (core_edge >= core_e0 + 12)
      for (int lane = 0; lane < LANES; lane++)
        if (core_edge - model.resync_edge[lane] > 8 && feed_resync[lane] != model.resync[lane])
          fail($sformatf("feed_resync[%0d] is %0d, expected %0d", lane, feed_resync[lane], model.resync[lane]));
  endfunction

  // reset_grants places grants at E0+1 to E0+3 of the next core reset
  function automatic void drive_credit();
    int next_edge = core_edge + 1;
    bit counted = core_up && !core_reset_held && next_edge >= core_e0 + 3;
    bit grant = 0;
    if (core_up && !core_reset_held && next_edge <= core_e0 + 3) begin
      grant = reset_grants[next_edge - core_e0 - 1];
      if (next_edge == core_e0 + 3)
        reset_grants = 0;
    end else if (forced_grants > 0) begin
      grant = 1;
      forced_grants--;
    end else if (counted && credit_mode == CREDIT_FULL && outstanding() < ACTION_CREDITS_MAX) begin
      grant = 1;
    end else if (counted && credit_mode == CREDIT_SLOW && next_edge % 2 == 0 && outstanding() < ACTION_CREDITS_MAX) begin
      grant = 1;
    end
    act_credit = grant;
    if (grant && counted)
      grants++;
  endfunction

  // counters logged every 8 edges, for reads taken while they count
  int unsigned logged_dropped [$];
  int unsigned logged_unexpected [$];
  int logged_edge [$];

  function automatic void log_counts();
    if (core_edge % 8 != 0)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      logged_dropped.push_back(model.dropped[lane]);
      logged_unexpected.push_back(model.unexpected[lane]);
    end
    logged_edge.push_back(core_edge);
    if (logged_edge.size() > 128) begin
      void'(logged_edge.pop_front());
      repeat (LANES) begin
        void'(logged_dropped.pop_front());
        void'(logged_unexpected.pop_front());
      end
    end
  endfunction

  // All core-side stimulus and checking happens here, once a cycle. A run
  // queues its messages and then waits for the next pass with tick().
  event ticked;

  always @(negedge clk) begin
    observe_core();
    drive_credit();
    script_traffic();
    if (traffic == TRAFFIC_RANDOM)
      random_traffic();
    else if (traffic == TRAFFIC_WORKLOAD)
      workload_traffic();
    drive_feed();
    log_counts();
    ->ticked;
  end

  task automatic tick();
    @(ticked);
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      tick();
  endtask

  task automatic wait_scripts();
    int limit = 20000;
    while (!scripts_empty() && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0)
      fail("bench: scripted messages never left");
  endtask

  // until neither a message nor an action has appeared for 'quiet' edges
  task automatic drain(int quiet = 80);
    int limit = 40000;
    wait_scripts();
    while ((core_edge - last_action_core_edge < quiet || core_edge - last_feed_edge < quiet) && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0)
      fail("actions never stopped");
  endtask

  // ------------------------------------------------------------------
  // resets

  // rst_n low for exactly the minimum length, from the current cycle
  task automatic pulse_core_reset();
    rst_n = 0;
    core_reset_held = 1;
    model.core_reset(core_edge);
    logged_edge.delete();
    logged_dropped.delete();
    logged_unexpected.delete();
    grants = 0;
    actions = 0;
    action_count = 0;
    forced_grants = 0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1;
      end
    join_none
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 0;
    fork
      begin
        #(RESET_NS);
        ring_rst_n = 1;
      end
    join_none
  endtask

  task automatic wait_core_edge(int target);
    int limit = 100000;
    while (core_edge < target && limit > 0) begin
      tick();
      limit--;
    end
  endtask

  task automatic wait_core_up();
    int limit = 1000;
    while ((core_reset_held || !core_up) && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0)
      fail("core reset never released");
  endtask

  task automatic wait_ring_up(int resets_before = -1);
    int limit = 2000;
    while ((ring_resets <= resets_before || !ring_up || ring_edge < ring_e0 + 5) && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0)
      fail("ring reset never released");
  endtask

  // power-on: both resets from an unknown state, then the lanes' clear
  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    core_reset_held = 1;
    model.core_reset(0);
    #20;
    rst_n = 1;
    #3.3;
    ring_rst_n = 1;
    wait_core_up();
    wait_ring_up();
    wait_core_edge(core_e0 + FIRST_ACCEPTED);
  endtask

  // ------------------------------------------------------------------
  // ring

  typedef enum int {
    RING_WAIT,
    RING_DONE,
    RING_PASSED,
    RING_LOST
  } ring_state_t;

  // A request is sent at the first ring edge allowed (or at 'at_edge'), and
  // its frame is expected back three ring edges later, in order.
  typedef struct {
    int id;
    bit [33:0] frame;
    int at_edge;
    bit expect_loss;
    int sample_edge;
    int resets;
    ring_state_t state;
    bit [33:0] reply;
    int reply_core_edge;
  } ring_request_t;

  ring_request_t ring_waiting [$];
  ring_request_t ring_flight [$];
  ring_request_t ring_finished [int];
  int ring_next_id = 0;
  int ring_last_sample_edge = 0;
  int ring_retries = 0;
  int ring_writes = 0;

  function automatic bit [33:0] ring_word(bit write, int address, int data);
    return {write, 1'b0, address[7:0], data[23:0]};
  endfunction

  function automatic ring_state_t ring_outcome(bit [33:0] sent, bit [33:0] reply);
    bit write = sent[RING_WRITE_BIT];
    bit done = reply[RING_DONE_BIT];
    bit [7:0] address = sent[RING_ADDR_LSB +: 8];
    if (reply[RING_WRITE_BIT] != write || reply[RING_ADDR_LSB +: 8] != address)
      fail($sformatf("ring frame %h came back as %h", sent, reply));
    if (write || address < 8'h80)
      if (reply[23:0] != sent[23:0])
        fail($sformatf("ring frame %h came back with its data changed: %h", sent, reply));
    if (write && address < 8'h80)
      return done ? RING_DONE : RING_PASSED;
    if (!write && address >= 8'h80) begin
      if (!done)
        fail($sformatf("status read %h came back without done", sent));
      return RING_DONE;
    end
    if (done)
      fail($sformatf("ring frame %h came back with done set", sent));
    return RING_PASSED;
  endfunction

  function automatic void ring_finish(ring_request_t request, ring_state_t state);
    request.state = state;
    ring_finished[request.id] = request;
  endfunction

  always @(negedge ring_clk) begin
    bit judged;
    int next_edge;
    int first_edge;
    ring_request_t request;

    judged = ring_up && ring_edge > ring_e0;

    // a ring reset loses every frame on its way
    while (ring_flight.size() > 0 && (ring_resets != ring_flight[0].resets || !ring_up))
      ring_finish(ring_flight.pop_front(), RING_LOST);

    // frames coming back
    if (ring_flight.size() > 0 && ring_edge == ring_flight[0].sample_edge + 3) begin
      request = ring_flight.pop_front();
      if (ring_out_valid) begin
        request.reply = ring_out_data;
        request.reply_core_edge = core_edge;
        if (request.expect_loss) begin
          fail($sformatf("ring frame sampled at ring edge E0+%0d was not lost", request.sample_edge - ring_e0));
          ring_finish(request, RING_LOST);
        end else begin
          ring_finish(request, ring_outcome(request.frame, ring_out_data));
        end
      end else begin
        if (!request.expect_loss)
          fail($sformatf("ring frame %h did not leave three ring edges after it was sampled", request.frame));
        ring_finish(request, RING_LOST);
      end
    end else if (judged && ring_out_valid) begin
      fail($sformatf("ring frame %h on ring_out without a request", ring_out_data));
    end

    // next frame
    ring_in_valid = 0;
    if (ring_waiting.size() > 0 && ring_up) begin
      next_edge = ring_edge + 1;
      first_edge = (ring_waiting[0].at_edge == 0) ? ring_e0 + 5 : ring_waiting[0].at_edge;
      if (next_edge >= first_edge) begin
        request = ring_waiting.pop_front();
        if (request.at_edge != 0 && request.at_edge != next_edge)
          fail($sformatf("bench: ring frame placed at ring edge %0d instead of %0d", next_edge, request.at_edge));
        request.sample_edge = next_edge;
        request.resets = ring_resets;
        ring_last_sample_edge = next_edge;
        ring_in_valid = 1;
        ring_in_data = request.frame;
        ring_flight.push_back(request);
      end
    end
  end

  function automatic int ring_post(bit [33:0] frame, int at_edge, bit expect_loss);
    ring_request_t request;
    request.id = ring_next_id++;
    request.sample_edge = 0;
    request.resets = 0;
    request.reply = '0;
    request.reply_core_edge = 0;
    request.frame = frame;
    request.at_edge = at_edge;
    request.expect_loss = expect_loss;
    request.state = RING_WAIT;
    ring_waiting.push_back(request);
    return request.id;
  endfunction

  task automatic ring_wait(int id, output ring_request_t result);
    int limit = 20000;
    while (!ring_finished.exists(id) && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0) begin
      fail("ring frame never came back");
      result.state = RING_LOST;
      return;
    end
    result = ring_finished[id];
    ring_finished.delete(id);
  endtask

  task automatic ring_transfer(bit [33:0] frame, int at_edge, bit expect_loss, output ring_request_t result);
    ring_wait(ring_post(frame, at_edge, expect_loss), result);
  endtask

  // A table write counts from the edge at which it was sent, in case the
  // decider takes it before the frame is back. A lost one may have landed.
  task automatic ring_write_try(int address, int data, output ring_state_t state);
    ring_request_t result;
    if (address < 'h80)
      model.table_write_sent(address[6:0], data[23:0], core_edge);
    ring_transfer(ring_word(1, address, data), 0, 0, result);
    state = result.state;
    if (address >= 'h80)
      return;
    if (state == RING_DONE)
      model.table_write_taken(result.reply_core_edge + edges_for_ring_cycles(12) + 12);
    else if (state == RING_PASSED)
      model.table_write_refused();
  endtask

  task automatic ring_write(int address, int data, int tries = 300);
    ring_state_t state;
    ring_writes++;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_write_try(address, data, state);
      if (state == RING_DONE || address >= 'h80)
        return;
      ring_retries++;
    end
    fail($sformatf("ring write to %h not taken in %0d tries", address, tries));
  endtask

  task automatic ring_read(int address, output bit [23:0] data);
    ring_request_t result;
    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_transfer(ring_word(0, address, 0), 0, 0, result);
      if (result.state != RING_LOST) begin
        data = result.reply[23:0];
        return;
      end
    end
    fail($sformatf("ring read of %h lost ten times", address));
    data = 0;
  endtask

  // ------------------------------------------------------------------
  // tables

  // Low relative positions on the bid side cost more than they earn, so
  // the three decisions all occur.
  function automatic decider_tables standard_tables();
    decider_tables tables = new();
    for (int relative = 0; relative < LEVELS; relative++) begin
      tables.edge_ticks[0][relative] = 8'(30 + 12 * relative);
      tables.edge_ticks[1][relative] = 8'(100 - 9 * relative);
      tables.adverse[0][relative] = 8'd45;
      tables.adverse[1][relative] = 8'(20 + 4 * relative);
    end
    for (int code = 0; code < 32; code++)
      tables.fill[code] = 8'(250 - 7 * code);
    tables.penalty = 24'd2000000;
    tables.hysteresis = 24'd1500000;
    return tables;
  endfunction

  function automatic decider_tables random_tables();
    decider_tables tables = new();
    for (int side = 0; side < 2; side++)
      for (int relative = 0; relative < LEVELS; relative++) begin
        tables.edge_ticks[side][relative] = 8'(rng.between(10, 120));
        tables.adverse[side][relative] = 8'(rng.between(0, 70));
      end
    for (int code = 0; code < 32; code++)
      tables.fill[code] = 8'(255 - 8 * code + rng.below(8));
    tables.penalty = 24'(rng.below(300000));
    tables.hysteresis = 24'(rng.below(300000));
    return tables;
  endfunction

  function automatic int table_value(decider_tables tables, int address);
    if (address < 'h10)
      return tables.edge_ticks[address / 8][address % 8];
    if (address < 'h20)
      return tables.adverse[(address - 'h10) / 8][address % 8];
    if (address < 'h40)
      return tables.fill[address - 'h20];
    if (address == 'h40)
      return tables.penalty;
    return tables.hysteresis;
  endfunction

  // Right after a core reset every entry is 0, and only the others are written.
  task automatic configure(decider_tables tables);
    bit fresh = model.versions.size() == 1;
    for (int address = 0; address <= 'h41; address++) begin
      int value = table_value(tables, address);
      if (fresh && value == 0)
        continue;
      ring_write(address, value);
    end
  endtask

  // The configuration port keeps the address and data of its last write
  // through a core reset, and the decider samples them in every cycle. So
  // the last write before a checked core reset goes to the entry that the
  // first quotes after it read (bid side, relative position 2), where a
  // decider that stores that write again after the reset shows.
  localparam int MARK_ADDRESS = 'h12;
  localparam int MARK_VALUE = 77;

  task automatic write_mark();
    ring_write(MARK_ADDRESS, MARK_VALUE);
    run(edges_for_ring_cycles(12) + 20);
  endtask

  // ------------------------------------------------------------------
  // status

  function automatic bit lane_surely_ready(int lane);
    if (core_edge < core_e0 + FIRST_ACCEPTED + edges_for_ring_cycles(20))
      return 0;
    return model.overflow_edge[lane] == 0 || core_edge - model.overflow_edge[lane] > SYNC_LATE_LIMIT + edges_for_ring_cycles(20);
  endfunction

  // at a quiet time: every counter and flag as the model has it
  task automatic check_status(string when);
    bit [23:0] value;
    for (int address = 'h80; address <= 'h88; address++) begin
      bit [23:0] expected = model.status_word(address);
      ring_read(address, value);
      if (address < 'h88 && address % 2 == 0) begin
        int lane = (address - 'h80) / 2;
        int low = model.dropped[lane];
        int high = model.dropped[lane] + model.dropped_maybe[lane];
        if (high > COUNTER_MAX)
          high = COUNTER_MAX;
        if (value[15:0] < low || value[15:0] > high)
          fail($sformatf("%s: lane %0d dropped count %0d, expected %0d to %0d", when, lane, value[15:0], low, high));
        if (value[17:16] != expected[17:16])
          fail($sformatf("%s: lane %0d overflow and resync bits %b, expected %b", when, lane, value[17:16], expected[17:16]));
        if (lane_surely_ready(lane) && !value[18])
          fail($sformatf("%s: lane %0d not ready", when, lane));
        if (value[23:19] != 0)
          fail($sformatf("%s: status word %h has unused bits set: %h", when, address, value));
      end else if (value != expected) begin
        fail($sformatf("%s: status word %h is %h, expected %h", when, address, value, expected));
      end
    end
  endtask

  // while the counters move: between the model's count some time ago and now
  task automatic check_status_moving(int lane);
    bit [23:0] dropped_word;
    bit [23:0] unexpected_word;
    int read_edge = core_edge;
    int oldest = read_edge - edges_for_ring_cycles(24) - 40;
    int unsigned low_dropped = 0;
    int unsigned low_unexpected = 0;
    ring_read('h80 + 2 * lane, dropped_word);
    ring_read('h81 + 2 * lane, unexpected_word);
    foreach (logged_edge[i])
      if (logged_edge[i] <= oldest) begin
        low_dropped = logged_dropped[i * LANES + lane];
        low_unexpected = logged_unexpected[i * LANES + lane];
      end
    if (unexpected_word[15:0] < low_unexpected || unexpected_word[15:0] > model.unexpected[lane])
      fail($sformatf("lane %0d unexpected count %0d read while counting, expected %0d to %0d", lane, unexpected_word[15:0], low_unexpected, model.unexpected[lane]));
    if (dropped_word[15:0] < low_dropped || dropped_word[15:0] > model.dropped[lane] + model.dropped_maybe[lane])
      fail($sformatf("lane %0d dropped count %0d read while counting, expected %0d to %0d", lane, dropped_word[15:0], low_dropped, model.dropped[lane]));
  endtask

  task automatic final_check(string when);
    string problem;
    credit_t mode = credit_mode;
    credit_mode = CREDIT_FULL;
    drain();
    for (int key = 0; key < KEYS; key++) begin
      problem = model.check_final(key);
      if (problem != "")
        fail({when, ": ", problem});
    end
    if (!model.credit_error && outstanding() != ACTION_CREDITS_MAX)
      fail($sformatf("%s: %0d action credits outstanding after the drain, expected %0d", when, outstanding(), ACTION_CREDITS_MAX));
    run(edges_for_ring_cycles(20));
    check_status(when);
    credit_mode = mode;
  endtask

  // ------------------------------------------------------------------
  // single changes at one quote

  function automatic int free_handle(int lane);
    int start = rng.below(RECORDS);
    for (int i = 0; i < RECORDS; i++) begin
      int handle = (start + i) % RECORDS;
      if (!model.lanes[lane].records[handle].valid)
        return handle;
    end
    return -1;
  endfunction

  // A message of others at (key, level) of a lane that moves the level's
  // total code: an add that doubles the total, or a reduce that takes a
  // saturated total below 49,152.
  function automatic message_t total_change(int lane, int key, int level);
    lane_model book = model.lanes[lane];
    int total = book.totals[key][level];
    int largest = -1;
    if (queue_code(book.totals[key][level]) != 5'd31)
      return make_message(TYPE_ADD, lane, key / 2, key % 2, level, free_handle(lane), (total == 0) ? 1 : total, 0);
    for (int handle = 0; handle < RECORDS; handle++) begin
      record_t record = book.records[handle];
      if (record.valid && !record.own && record.slot == key / 2 && record.side == key % 2 && record.level == level)
        if (largest < 0 || record.remaining > book.records[largest].remaining)
          largest = handle;
    end
    if (largest < 0)
      return make_message(TYPE_ORIGIN, lane, key / 2, key % 2, book.origin[key], 0, 0, 0);
    if (total - 40000 < int'(book.records[largest].remaining))
      return make_message(TYPE_REDUCE, lane, key / 2, key % 2, level, largest, total - 40000, 0);
    return make_message(TYPE_DELETE, lane, key / 2, key % 2, level, largest, 0, 0);
  endfunction

  // Every level total of every (slot, side) of every lane changes alone, and
  // the one update that follows must carry the new code. The update leaves
  // while the lane is still writing that total, so a stale code would pass
  // the history check. Our quote sits just below the level with the origin
  // at our level. Only relative position 1 earns, and relative position 0
  // costs, so the action is a reprice to that level and its score follows
  // the total's fill factor.
  task automatic check_total_updates();
    decider_tables tables = new();

    for (int side = 0; side < 2; side++) begin
      tables.adverse[side][0] = 8'd1;
      tables.edge_ticks[side][1] = 8'd100;
    end
    for (int code = 0; code < 32; code++)
      tables.fill[code] = 8'(255 - 8 * code);
    configure(tables);
    run(edges_for_ring_cycles(12) + 40);

    for (int key = 0; key < QUOTES; key++)
      for (int level = 0; level < LEVELS; level++) begin
        int below = (level + LEVELS - 1) % LEVELS;
        int seen [LANES];
        message_t change [LANES];

        // our quote one level below, with the origin there
        for (int lane = 0; lane < LANES; lane++) begin
          lane_model book = model.lanes[lane];
          int room = TOTAL_LIMIT - 1 - int'(book.totals[key][below]);
          if (!book.quote_valid[key] || int'(book.quote_level[key]) != below) begin
            if (book.quote_valid[key])
              lane_script[lane].push_back(make_message(TYPE_DELETE, lane, key / 2, key % 2, book.quote_level[key], own_handle(lane, key), 0, 1));
            lane_script[lane].push_back(make_message(TYPE_ADD, lane, key / 2, key % 2, below, free_handle(lane), (room < 500) ? room : 500, 1));
          end
          if (int'(book.origin[key]) != below)
            lane_script[lane].push_back(make_message(TYPE_ORIGIN, lane, key / 2, key % 2, below, 0, 0, 0));
        end
        drain(20);

        for (int lane = 0; lane < LANES; lane++) begin
          update_t present = model.lanes[lane].state(key);
          update_t changed = present;
          change[lane] = total_change(lane, key, level);
          if (change[lane].message_type == TYPE_ADD)
            changed.totals[level] = queue_code(model.lanes[lane].totals[key][level] + change[lane].quantity);
          else if (change[lane].message_type == TYPE_REDUCE)
            changed.totals[level] = queue_code(model.lanes[lane].totals[key][level] - change[lane].quantity);
          else if (change[lane].message_type == TYPE_DELETE)
            changed.totals[level] = queue_code(model.lanes[lane].totals[key][level] - model.lanes[lane].records[change[lane].handle].remaining);
          if (!model.lanes[lane].quote_valid[key] || model.same_action(tables.decide(present, lane), tables.decide(changed, lane)))
            fail($sformatf("bench: lane %0d key %0d level %0d has no total change that shows", lane, key, level));
          seen[lane] = model.actions_of[lane * QUOTES + key];
          lane_script[lane].push_back(change[lane]);
        end
        drain(20);

        for (int lane = 0; lane < LANES; lane++) begin
          string problem = model.check_final(lane * QUOTES + key);
          int count = model.actions_of[lane * QUOTES + key] - seen[lane];
          if (count != 1)
            fail($sformatf("%0d actions for lane %0d key %0d after one total change at level %0d, expected 1", count, lane, key, level));
          if (problem != "")
            fail($sformatf("after one total change at level %0d: %s", level, problem));
        end
      end
  endtask

  // Best candidate scores at the edge of positive, with our order of size 1
  // and every fill factor 1. Each key takes its own relative position by
  // its origin:
  //   keys 0, 1: ours 0, the first (bid) or second (ask) candidate 1, reprice
  //   keys 2, 3: ours -256, the first candidate 0 and the second -256, cancel
  //   keys 4, 5: ours -256, the first candidate -256 and the second 0, cancel
  task automatic check_score_edges();
    decider_tables tables = new();
    int relative [6] = '{0, 0, 4, 4, 6, 6};
    action_t expected [LANES][6];

    tables.edge_ticks[0][1] = 8'd1;
    tables.edge_ticks[1][2] = 8'd1;
    for (int side = 0; side < 2; side++)
      for (int position = 4; position <= 6; position++)
        tables.adverse[side][position] = 8'd1;
    for (int code = 0; code < 32; code++)
      tables.fill[code] = 8'd1;
    configure(tables);
    run(edges_for_ring_cycles(12) + 40);

    for (int key = 0; key < 6; key++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_model book = model.lanes[lane];
        int level = book.quote_valid[key] ? int'(book.quote_level[key]) : 3;
        int origin = (level - relative[key] + LEVELS) % LEVELS;
        update_t rejoin = book.state(key);
        bit wanted;
        if (book.quote_valid[key])
          lane_script[lane].push_back(make_message(TYPE_DELETE, lane, key / 2, key % 2, level, own_handle(lane, key), 0, 1));
        lane_script[lane].push_back(make_message(TYPE_ORIGIN, lane, key / 2, key % 2, origin, 0, 0, 0));
        lane_script[lane].push_back(make_message(TYPE_ADD, lane, key / 2, key % 2, level, free_handle(lane), 1, 1));
        rejoin.epoch = rejoin.epoch + 1'b1;
        rejoin.level = level[2:0];
        rejoin.origin = origin[2:0];
        rejoin.ahead = book.totals[key][level];
        rejoin.size = 1;
        expected[lane][key] = tables.decide(rejoin, lane);
        if (key < 2)
          wanted = expected[lane][key].kind == KIND_REPRICE && expected[lane][key].score == 38'd1 && expected[lane][key].target == 3'(level + 1 + key);
        else
          wanted = expected[lane][key].kind == KIND_CANCEL && $signed(expected[lane][key].score) == -38'sd256;
        if (!wanted)
          fail($sformatf("bench: lane %0d key %0d is not set up for its edge case", lane, key));
      end
      drain(20);
    end

    for (int lane = 0; lane < LANES; lane++)
      for (int key = 0; key < 6; key++)
        if (!model.has_action[lane * QUOTES + key] || !model.same_action(model.last_action[lane * QUOTES + key], expected[lane][key]))
          fail($sformatf("lane %0d key %0d: wrong decision at a best candidate score of %0d: %s, expected %s", lane, key, (key < 2) ? 1 : 0, action_text(model.last_action[lane * QUOTES + key]), action_text(expected[lane][key])));
  endtask

  // our orders of 4,096 to 100,000 at every quote, for the upper bits of
  // every product
  task automatic check_large_orders();
    for (int key = 0; key < QUOTES; key++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_model book = model.lanes[lane];
        int level = rng.below(LEVELS);
        int room = TOTAL_LIMIT - 1 - int'(book.totals[key][level]);
        int size = rng.between(4096, 100000);
        if (book.quote_valid[key])
          lane_script[lane].push_back(make_message(TYPE_DELETE, lane, key / 2, key % 2, book.quote_level[key], own_handle(lane, key), 0, 1));
        lane_script[lane].push_back(make_message(TYPE_ADD, lane, key / 2, key % 2, level, free_handle(lane), (size < room) ? size : room, 1));
      end
      wait_scripts();
    end
    drain();
  endtask

  // ------------------------------------------------------------------
  // lane model counterexamples

  // Only bid-side relative positions 0 to 2 are set, and fill falls with
  // the queue code, so queue ahead, our size and a candidate's total each
  // move the score at lane 0, slot 0 with the origin at 0.
  function automatic decider_tables counterexample_tables();
    decider_tables tables = new();
    tables.edge_ticks[0][0] = 8'd100;
    tables.edge_ticks[0][1] = 8'd120;
    tables.edge_ticks[0][2] = 8'd10;
    tables.adverse[0][0] = 8'd80;
    for (int code = 0; code < 32; code++)
      tables.fill[code] = 8'(255 - 8 * code);
    tables.penalty = 24'd50000;
    tables.hysteresis = 24'd1000;
    return tables;
  endfunction

  // a state of lane 0, slot 0, bid side, written out by hand
  function automatic update_t bid_state(int level, int ahead, int size, int epoch);
    update_t state = '0;
    state.level = 3'(level);
    state.ahead = 20'(ahead);
    state.size = 20'(size);
    state.epoch = 12'(epoch);
    return state;
  endfunction

  task automatic send_back_to_back(message_t messages [$]);
    foreach (messages[i]) begin
      send(0, messages[i]);
      tick();
    end
  endtask

  function automatic void must_show(decider_tables tables, update_t state, update_t wrong, string what);
    if (model.same_action(tables.decide(state, 0), tables.decide(wrong, 0)))
      fail({"bench: the counterexample tables do not show ", what});
  endfunction

  // The model must hold the state of the case, and the last action of the
  // quote must be its decision. A count below 0 is not checked.
  function automatic void expect_bid_action(string name, decider_tables tables, update_t state, int actions_before, int count);
    int key = quote_key(0, 0);
    action_t expected = tables.decide(state, 0);
    int seen = model.actions_of[key] - actions_before;
    expected.sequence_number = model.last_action[key].sequence_number;
    if (!model.lanes[0].quote_valid[key] || model.lanes[0].state(key) != state)
      fail($sformatf("bench: %s: the model holds ahead %0d size %0d epoch %0d", name, model.lanes[0].quote_ahead[key],
                     model.lanes[0].quote_size[key], model.lanes[0].epoch[key]));
    if (count >= 0 && seen != count)
      fail($sformatf("%s: %0d actions for the quote, expected %0d", name, seen, count));
    if (seen == 0)
      fail($sformatf("%s: no action for the quote", name));
    else if (!model.same_action(model.last_action[key], expected))
      fail($sformatf("%s: action %s, expected %s", name, action_text(model.last_action[key]), action_text(expected)));
  endfunction

  // One forwarding stage would let the third of three back-to-back
  // messages read a word in the cycle in which the first writes it.
  task automatic check_forwarding_case(decider_tables tables);
    int key = quote_key(0, 0);
    int actions_before;
    bit [23:0] count;
    update_t state;
    update_t wrong;

    // our join, then an add of the live handle and an execute of an empty record
    actions_before = model.actions_of[key];
    send_back_to_back('{make_message(TYPE_ADD, 0, 0, 0, 0, 1, 1, 1),
                        make_message(TYPE_ADD, 0, 0, 0, 0, 1, 1, 0),
                        make_message(TYPE_EXECUTE, 0, 0, 0, 0, 0, 1, 0)});
    drain(40);
    state = bid_state(0, 0, 1, 1);
    state.totals[0] = queue_code(1);
    wrong = state;
    wrong.ahead = 1;
    must_show(tables, state, wrong, "queue ahead 0");
    wrong = state;
    wrong.size = 2;
    must_show(tables, state, wrong, "our size 1");
    expect_bid_action("refused messages after our join", tables, state, actions_before, 1);
    run(edges_for_ring_cycles(20));
    ring_read('h81, count);
    if (count != 24'd2)
      fail($sformatf("lane 0 unexpected count %0d after two refused messages, expected 2", count));
    lane_script[0].push_back(make_message(TYPE_DELETE, 0, 0, 0, 0, 1, 0, 1));
    drain(40);

    // an add at our level, one at another level, then our join
    actions_before = model.actions_of[key];
    send_back_to_back('{make_message(TYPE_ADD, 0, 0, 0, 1, 1, 100, 0),
                        make_message(TYPE_ADD, 0, 0, 0, 0, 2, 50, 0),
                        make_message(TYPE_ADD, 0, 0, 0, 1, 3, 10, 1)});
    drain(40);
    state = bid_state(1, 100, 10, 2);
    state.totals[0] = queue_code(50);
    state.totals[1] = queue_code(110);
    wrong = state;
    wrong.ahead = 0;
    must_show(tables, state, wrong, "queue ahead 100");
    wrong = state;
    wrong.size = 11;
    must_show(tables, state, wrong, "our size 10");
    expect_bid_action("our join two messages after an add at its level", tables, state, actions_before, 1);

    // The action at our level never reads that level's total, so the
    // total of 110 shows once our order leaves it (100) and we rejoin
    // at level 0, where level 1 is the first candidate.
    actions_before = model.actions_of[key];
    send_back_to_back('{make_message(TYPE_DELETE, 0, 0, 0, 1, 3, 0, 1),
                        make_message(TYPE_ADD, 0, 0, 0, 0, 4, 10, 1)});
    drain(40);
    state = bid_state(0, 50, 10, 3);
    state.totals[0] = queue_code(60);
    state.totals[1] = queue_code(100);
    wrong = state;
    wrong.totals[1] = queue_code(0);
    must_show(tables, state, wrong, "a level 1 total of 100");
    expect_bid_action("rejoin below the level of 110", tables, state, actions_before, 1);

    // empty book for the next case
    lane_script[0].push_back(make_message(TYPE_DELETE, 0, 0, 0, 0, 4, 0, 1));
    lane_script[0].push_back(make_message(TYPE_DELETE, 0, 0, 0, 1, 1, 0, 0));
    lane_script[0].push_back(make_message(TYPE_DELETE, 0, 0, 0, 0, 2, 0, 0));
    drain(40);
  endtask

  // An order that arrived behind our quote leaves after 4,095 of our
  // joins, the most that the book builder allows, so the epoch has not
  // come back to the order's own and the order counts as ahead. Queue
  // ahead falls from 2 to 1.
  task automatic check_epoch_wrap(decider_tables tables);
    int key = quote_key(0, 0);
    int rejoins = EPOCHS - 2;
    int first_epoch = model.lanes[0].epoch[key];
    int actions_before = model.actions_of[key];
    message_t messages [$];
    update_t state;
    update_t wrong;

    messages.push_back(make_message(TYPE_ADD, 0, 0, 0, 0, 1, 1, 0));
    messages.push_back(make_message(TYPE_ADD, 0, 0, 0, 0, 2, 1, 1));
    messages.push_back(make_message(TYPE_ADD, 0, 0, 0, 0, 0, 1, 0));
    messages.push_back(make_message(TYPE_EXECUTE, 0, 0, 0, 0, 2, 1, 1));
    repeat (rejoins) begin
      messages.push_back(make_message(TYPE_ADD, 0, 0, 0, 0, 2, 1, 1));
      messages.push_back(make_message(TYPE_EXECUTE, 0, 0, 0, 0, 2, 1, 1));
    end
    messages.push_back(make_message(TYPE_ADD, 0, 0, 0, 0, 2, 1, 1));
    messages.push_back(make_message(TYPE_EXECUTE, 0, 0, 0, 0, 0, 1, 0));
    send_back_to_back(messages);
    drain(40);
    $display("epoch wrap: %0d joins, %0d actions for the quote", rejoins + 2, model.actions_of[key] - actions_before);

    state = bid_state(0, 1, 1, first_epoch + rejoins + 2);
    state.totals[0] = queue_code(2);
    wrong = state;
    wrong.ahead = 2;
    must_show(tables, state, wrong, "queue ahead 1");
    expect_bid_action($sformatf("order behind us leaving after %0d joins", rejoins + 1), tables, state, actions_before, -1);
  endtask

  // ------------------------------------------------------------------
  // setups

  // our quote at 'level' behind 'ahead_orders' others, one order behind us
  // and a few at other levels
  function automatic void script_quote(int lane, int key, int level, int ahead_orders, int our_size);
    int slot = key / 2;
    int side = key % 2;
    int base = key * 16;
    for (int i = 1; i <= ahead_orders; i++)
      lane_script[lane].push_back(make_message(TYPE_ADD, lane, slot, side, level, base + i, rng.between(100, 900), 0));
    lane_script[lane].push_back(make_message(TYPE_ADD, lane, slot, side, level, base, our_size, 1));
    lane_script[lane].push_back(make_message(TYPE_ADD, lane, slot, side, level, base + ahead_orders + 1, rng.between(100, 900), 0));
    for (int i = ahead_orders + 2; i < ahead_orders + 5; i++)
      lane_script[lane].push_back(make_message(TYPE_ADD, lane, slot, side, rng.below(8), base + i, rng.between(100, 5000), 0));
  endfunction

  function automatic void script_all_quotes(int lane);
    for (int key = 0; key < QUOTES; key++)
      script_quote(lane, key, rng.below(8), rng.between(1, 4), rng.between(200, 3000));
  endfunction

  // ------------------------------------------------------------------
  // runs

  task automatic test_workload();
    int window = 2000;
    int started;
    int offered_before [LANES];
    real lane_rate = 1.0e9;
    real action_rate;

    configure(standard_tables());
    for (int lane = 0; lane < LANES; lane++) begin
      workload_key[lane] = 0;
      script_all_quotes(lane);
    end
    wait_scripts();

    // steady: one message per lane and cycle, a credit every cycle
    traffic = TRAFFIC_WORKLOAD;
    run(300);
    started = core_edge;
    window_first = core_edge + 1;
    window_last = core_edge + window;
    window_actions = 0;
    for (int lane = 0; lane < LANES; lane++)
      offered_before[lane] = model.offered_messages[lane];
    run(window);
    for (int lane = 0; lane < LANES; lane++) begin
      real rate = real'(model.offered_messages[lane] - offered_before[lane] - model.dropped[lane]) / window;
      if (rate < lane_rate)
        lane_rate = rate;
    end
    action_rate = real'(window_actions) / window;
    $display("FIGURE workload_start_ns %0.1f", (started + 1) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", (started + window) * period_ns);
    run(200);
    traffic = TRAFFIC_OFF;
    final_check("workload");
    $display("FIGURE actions_per_cycle %0.4f", action_rate);
    $display("FIGURE lane_messages_per_cycle %0.4f", lane_rate);
    if (action_rate < 1.0)
      fail($sformatf("%0d actions in %0d cycles of full load", window_actions, window));
    if (lane_rate < 1.0)
      fail("a lane fell behind one message per cycle");
  endtask

  task automatic test_idle();
    int quiet_cycles = 2000;
    int started;
    bit [23:0] value;
    ring_request_t result;

    configure(standard_tables());
    for (int lane = 0; lane < LANES; lane++)
      for (int key = 0; key < QUOTES; key += 5)
        script_quote(lane, key, rng.below(8), 2, rng.between(200, 3000));
    drain();

    // feed quiet, credits granted, nothing may move
    actions_forbidden = 1;
    started = core_edge;
    run(quiet_cycles);
    $display("FIGURE idle_start_ns %0.1f", started * period_ns);
    $display("FIGURE idle_end_ns %0.1f", core_edge * period_ns);
    if (outstanding() != ACTION_CREDITS_MAX)
      fail($sformatf("%0d action credits outstanding while idle", outstanding()));
    check_status("idle");

    // reads and writes that no node answers
    ring_read('h89, value);
    if (value != 0)
      fail($sformatf("unused status word 89 reads %h", value));
    ring_read('hff, value);
    if (value != 0)
      fail($sformatf("unused status word ff reads %h", value));
    ring_transfer(ring_word(0, 'h05, 'h123456), 0, 0, result);
    if (result.state != RING_PASSED)
      fail("a read below 80 was answered");
    ring_write('h80, 'h00ffff);
    ring_write('h7f, 'h00abcd);
    actions_forbidden = 0;

    // a grant beyond 16 is not counted and sets the credit-error flag
    forced_grants = 1;
    run(2);
    model.credit_error = 1;
    grants--;
    run(edges_for_ring_cycles(24));
    check_status("after a grant beyond 16");

    // the decider still works on its 16 credits
    for (int lane = 0; lane < LANES; lane++)
      script_quote(lane, 1, 3, 1, 500);
    final_check("idle end");
  endtask

  task automatic test_random();
    decider_tables tables = random_tables();
    configure(tables);
    traffic = TRAFFIC_RANDOM;
    traffic_unexpected = 3;
    for (int phase = 0; phase < 20; phase++) begin
      int kind = rng.below(6);
      traffic_percent = (kind == 0) ? 20 : (kind == 1) ? 95 : 60;
      traffic_hot = (kind == 2) ? 90 : 40;
      traffic_lanes = (kind == 3) ? 4'b0001 << rng.below(4) : 4'hf;
      credit_mode = (kind == 4) ? CREDIT_NONE : CREDIT_FULL;
      run(250);

      // the tables change under traffic
      if (phase % 2 == 1) begin
        int address = rng.below('h42);
        ring_write(address, table_value(random_tables(), address));
      end
      if (phase % 3 == 2)
        check_status_moving(rng.below(LANES));
    end
    credit_mode = CREDIT_FULL;
    traffic = TRAFFIC_OFF;
    final_check("random");
  endtask

  // a ladder origin that changes the quote's action, so that a lost update shows
  function automatic int visible_origin(int lane, int key);
    decider_tables tables = model.versions[model.versions.size() - 1];
    update_t present = model.lanes[lane].state(key);
    action_t action = tables.decide(present, lane);
    int start = rng.below(LEVELS);
    for (int i = 0; i < LEVELS; i++) begin
      update_t moved = present;
      moved.origin = 3'(start + i);
      if (!model.same_action(action, tables.decide(moved, lane)))
        return start + i;
    end
    return start;
  endfunction

  // Every quote of every lane is flagged, starting at key 'first', while
  // credits are withheld. The credits then return at the 'resume' pace, so
  // the decider's input buffer stays full while updates keep arriving.
  // Each lane sends its quotes in one round-robin pass,
  // after the few updates that were picked before the credits came back:
  // the keys rise and wrap at most once, to below the first of the pass.
  task automatic check_send_order(int first, credit_t resume);
    credit_mode = CREDIT_NONE;
    run(100);
    for (int i = 0; i < QUOTES; i++)
      for (int lane = 0; lane < LANES; lane++) begin
        int key = (first + i) % QUOTES;
        lane_script[lane].push_back(make_message(TYPE_ORIGIN, lane, key / 2, key % 2, visible_origin(lane, key), 0, 0, 0));
      end
    wait_scripts();
    run(100);
    record_action_edges = 1;
    action_edges.delete();
    action_keys.delete();
    credit_mode = resume;
    run(200);
    drain();
    record_action_edges = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int order [$];
      bit [QUOTES-1:0] seen = '0;
      int descents = 0;
      bit wrong = 0;
      foreach (action_keys[i])
        if (action_keys[i] / QUOTES == lane)
          order.push_back(action_keys[i] % QUOTES);
      for (int i = 12; i < order.size(); i++) begin
        if (seen[order[i]])
          wrong = 1;
        seen[order[i]] = 1;
        if (i > 12 && order[i] < order[i - 1])
          descents++;
        if (descents > 0 && order[i] >= order[12])
          wrong = 1;
      end
      if (order.size() < 24 || descents > 1 || wrong)
        fail($sformatf("lane %0d sent its flagged quotes out of round-robin order: %p", lane, order));
    end
  endtask

  // one busy lane with action credits withheld, and a quote that waits behind the others
  task automatic test_stall();
    int target_key = 29;
    int train;

    configure(standard_tables());
    script_all_quotes(0);
    for (int lane = 1; lane < LANES; lane++)
      script_quote(lane, 3, 4, 2, 800);
    drain();

    // credits run out while lane 0 flags every quote it holds
    credit_mode = CREDIT_NONE;
    for (int round = 0; round < 3; round++)
      for (int key = 0; key < QUOTES; key++)
        lane_script[0].push_back(make_message(TYPE_ADD, 0, key / 2, key % 2, rng.below(8), key * 16 + 8 + round, rng.between(10, 400), 0));
    wait_scripts();
    run(100);
    if (outstanding() != 0)
      fail($sformatf("%0d action credits left after the stall began", outstanding()));

    // the target keeps changing while the other slots wait with it
    for (int i = 0; i < 40; i++) begin
      int key = (i % 2 == 0) ? target_key : rng.below(QUOTES);
      lane_script[0].push_back(make_message(TYPE_ADD, 0, key / 2, key % 2, rng.below(8), key * 16 + 11 + (i % 4), rng.between(10, 400), 0));
    end
    wait_scripts();
    run(300);

    // credits return: one action per cycle
    record_action_edges = 1;
    action_edges.delete();
    credit_mode = CREDIT_FULL;
    run(80);
    record_action_edges = 0;
    train = 1;
    for (int i = 1; i < action_edges.size() && action_edges[i] == action_edges[i - 1] + 1; i++)
      train++;
    $display("stall: %0d actions in consecutive cycles after credits returned", train);
    if (train < 24)
      fail($sformatf("only %0d actions in consecutive cycles once credits returned", train));
    final_check("after the credit stall");

    // a long stall with a quiet feed, then the lanes must still send
    credit_mode = CREDIT_NONE;
    for (int key = 0; key < QUOTES; key++)
      lane_script[0].push_back(make_message(TYPE_ORIGIN, 0, key / 2, key % 2, rng.below(8), 0, 0, 0));
    wait_scripts();
    run(2000);
    credit_mode = CREDIT_FULL;
    drain();
    for (int key = 0; key < QUOTES; key += 3)
      lane_script[0].push_back(make_message(TYPE_ORIGIN, 0, key / 2, key % 2, rng.below(8), 0, 0, 0));
    lane_script[1].push_back(make_message(TYPE_ORIGIN, 1, 1, 1, 6, 0, 0, 0));
    final_check("after the long stall");

    for (int lane = 1; lane < LANES; lane++)
      script_all_quotes(lane);
    drain();
    check_send_order(0, CREDIT_FULL);
    check_send_order(16, CREDIT_SLOW);

    // Round-robin: a quote flagged once must be sent while four others of
    // its lane change in every cycle. It may wait for the 31 other entries
    // and for the updates already in the buffers and the decider.
    credit_mode = CREDIT_SLOW;
    for (int cycle = 0; cycle < 400; cycle++)
      for (int lane = 0; lane < LANES; lane++) begin
        if (cycle == 50)
          lane_script[lane].push_back(make_message(TYPE_ORIGIN, lane, 15, 1, 4, 0, 0, 0));
        lane_script[lane].push_back(make_message(TYPE_ORIGIN, lane, (cycle % 4) / 2, cycle % 2, 2, 0, 0, 0));
      end
    record_action_edges = 1;
    action_edges.delete();
    action_keys.delete();
    wait_scripts();
    record_action_edges = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int target = lane * QUOTES + quote_key(15, 1);
      int waited = 0;
      bit sent = 0;
      foreach (action_edges[i])
        if (action_edges[i] > capture_edge[target] + 6 && action_keys[i] / QUOTES == lane && !sent) begin
          if (action_keys[i] == target)
            sent = 1;
          else
            waited++;
        end
      $display("round-robin: the quote of lane %0d waited for %0d other updates", lane, waited);
      if (!sent || waited > 48)
        fail($sformatf("a flagged quote of lane %0d waited for %0d other updates of its lane", lane, waited));
    end
    credit_mode = CREDIT_FULL;
    final_check("after the round-robin check");
  endtask

  // message sequences at one quote, the ladder origin, level totals and refused messages
  task automatic test_sequences();
    int base;
    int expected_unexpected [LANES];

    // the lane model's counterexamples, while lane 0 has seen no message
    configure(counterexample_tables());
    run(edges_for_ring_cycles(12) + 40);
    check_forwarding_case(counterexample_tables());
    check_epoch_wrap(counterexample_tables());

    configure(standard_tables());

    // our join, an add behind us in the next cycle, then its delete
    lane_script[1].push_back(make_message(TYPE_ADD, 1, 3, 0, 4, 1, 300, 0));
    lane_script[1].push_back(make_message(TYPE_ADD, 1, 3, 0, 4, 2, 250, 0));
    lane_script[1].push_back(make_message(TYPE_ADD, 1, 3, 0, 4, 3, 600, 1));
    lane_script[1].push_back(make_message(TYPE_ADD, 1, 3, 0, 4, 4, 400, 0));
    wait_scripts();
    run(20);
    lane_script[1].push_back(make_message(TYPE_DELETE, 1, 3, 0, 4, 4, 0, 0));
    drain();
    if (model.lanes[1].quote_ahead[quote_key(3, 0)] != 550)
      fail("bench: the queue ahead setup went wrong");
    lane_script[1].push_back(make_message(TYPE_EXECUTE, 1, 3, 0, 4, 1, 100, 0));
    drain();

    // the same back to back through the forwarding paths, and with two
    // channels in one cycle
    lane_script[1].push_back(make_message(TYPE_ADD, 1, 4, 1, 2, 20, 700, 0));
    lane_script[1].push_back(make_message(TYPE_ADD, 1, 4, 1, 2, 21, 200, 1));
    lane_script[1].push_back(make_message(TYPE_ADD, 1, 4, 1, 2, 22, 650, 0));
    lane_script[1].push_back(make_message(TYPE_DELETE, 1, 4, 1, 2, 22, 0, 0));
    lane_script[1].push_back(make_message(TYPE_REDUCE, 1, 4, 1, 2, 20, 300, 0));
    lane_script[1].push_back(make_message(TYPE_EXECUTE, 1, 4, 1, 2, 21, 50, 1));
    wait_scripts();
    send(0, make_message(TYPE_DELETE, 1, 4, 1, 2, 21, 0, 1));
    send(1, make_message(TYPE_ADD, 1, 4, 1, 2, 23, 120, 0));
    send(2, make_message(TYPE_ADD, 1, 4, 1, 5, 24, 400, 1));
    send(3, make_message(TYPE_ADD, 1, 4, 1, 5, 25, 90, 0));
    tick();
    drain();

    // a reprice while the old quote's update waits behind others
    for (int key = 0; key < QUOTES; key++)
      if (key != quote_key(5, 1))
        script_quote(2, key, rng.below(8), 1, rng.between(200, 2000));
    script_quote(2, quote_key(5, 1), 2, 2, 1500);
    drain();
    credit_mode = CREDIT_NONE;
    run(40);
    for (int key = 0; key < QUOTES; key++)
      lane_script[2].push_back(make_message(TYPE_ORIGIN, 2, key / 2, key % 2, 1, 0, 0, 0));
    base = quote_key(5, 1) * 16;
    lane_script[2].push_back(make_message(TYPE_ADD, 2, 5, 1, 2, base + 9, 333, 0));
    lane_script[2].push_back(make_message(TYPE_DELETE, 2, 5, 1, 2, base, 0, 1));
    lane_script[2].push_back(make_message(TYPE_ADD, 2, 5, 1, 5, base + 10, 1200, 1));
    lane_script[2].push_back(make_message(TYPE_ADD, 2, 5, 1, 5, base + 11, 80, 0));
    wait_scripts();
    run(20);
    credit_mode = CREDIT_FULL;
    drain();

    // the ladder origin moves the candidates
    script_quote(3, quote_key(7, 0), 3, 2, 900);
    for (int level = 0; level < LEVELS; level++)
      lane_script[3].push_back(make_message(TYPE_ADD, 3, 7, 0, level, 100 + level, 40 + 300 * level, 0));
    drain();
    for (int origin = 0; origin < LEVELS; origin += 3) begin
      lane_script[3].push_back(make_message(TYPE_ORIGIN, 3, 7, 0, origin, 0, 0, 0));
      drain();
    end

    // a level total at the limit, and one past it
    lane_script[0].push_back(make_message(TYPE_ADD, 0, 9, 1, 6, 300, 1000000, 0));
    lane_script[0].push_back(make_message(TYPE_ADD, 0, 9, 1, 6, 301, 48575, 0));
    lane_script[0].push_back(make_message(TYPE_ADD, 0, 9, 1, 6, 302, 500, 1));
    lane_script[0].push_back(make_message(TYPE_ADD, 0, 9, 1, 6, 303, 1, 0));
    lane_script[0].push_back(make_message(TYPE_EXECUTE, 0, 9, 1, 6, 300, 1000, 0));
    lane_script[0].push_back(make_message(TYPE_ADD, 0, 9, 1, 6, 302, 500, 1));
    drain();

    check_total_updates();
    check_score_edges();
    configure(standard_tables());
    check_large_orders();

    // every refused kind, on every lane
    for (int lane = 0; lane < LANES; lane++)
      expected_unexpected[lane] = model.unexpected[lane];
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < UNEXPECTED_KINDS; kind++)
        lane_script[lane].push_back(unexpected_message(lane, kind));
    lane_script[1].push_back(make_message(TYPE_ADD, 1, 3, 0, 4, 30, 100, 1));
    wait_scripts();

    // a sync outside a replay is dropped without a count
    send(0, make_message(TYPE_SYNC, 2, 0, 0, 0, 0, 0, 0));
    tick();
    final_check("sequences");
    if (model.unexpected[1] != expected_unexpected[1] + UNEXPECTED_KINDS + 1)
      fail("bench: refused messages were not all refused in the model");
  endtask

  // handles of the odd keys, which the burst setup leaves free
  function automatic int spare_handle(int index);
    return 16 + 32 * (index / 16) + index % 16;
  endfunction

  // four channels to one lane, the overflow and the replay
  task automatic test_burst();
    lane_model snapshot;
    int overflow_at;
    int burst_lane = 2;

    configure(standard_tables());
    for (int lane = 0; lane < LANES; lane++)
      for (int key = 0; key < QUOTES; key += 2)
        script_quote(lane, key, rng.below(8), 2, rng.between(300, 3000));
    drain();

    // five cycles of four loses nothing
    for (int cycle = 0; cycle < 5; cycle++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int key = 2 * (4 * cycle + channel) % QUOTES;
        send(channel, make_message(TYPE_ADD, burst_lane, key / 2, key % 2, rng.below(8), spare_handle(4 * cycle + channel), rng.between(10, 500), 0));
      end
      tick();
    end
    drain();
    if (model.dropped[burst_lane] != 0)
      fail("bench: the model dropped part of a five-cycle burst");
    check_status("after five cycles of four");

    // eight cycles of four: drops from the sixth, then the lane waits
    snapshot = new();
    snapshot.records = model.lanes[burst_lane].records;
    for (int cycle = 0; cycle < 8; cycle++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int key = (4 * cycle + channel) % QUOTES;
        send(channel, make_message(TYPE_ADD, burst_lane, key / 2, key % 2, rng.below(8), spare_handle(20 + 4 * cycle + channel), rng.between(10, 500), 0));
      end
      tick();
    end
    overflow_at = model.overflow_edge[burst_lane];
    if (!model.overflow[burst_lane])
      fail("bench: the model saw no overflow");
    $display("burst: %0d messages dropped in the overflow cycle and after", model.dropped[burst_lane]);

    // other lanes go on, messages for the waiting lane are dropped and counted
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 50;
    traffic_unexpected = 0;
    traffic_lanes = 4'b1111 & ~(4'b0001 << burst_lane);
    for (int i = 0; i < 30; i++) begin
      lane_script[burst_lane].push_back(make_message(TYPE_ORIGIN, burst_lane, i % 16, 0, 1, 0, 0, 0));
      if (i == 8)
        lane_script[burst_lane].push_back(make_message(TYPE_SYNC, burst_lane, 0, 0, 0, 0, 0, 0));
    end
    wait_core_edge(overflow_at + SYNC_LATE_LIMIT + 20);
    traffic = TRAFFIC_OFF;
    drain();
    check_status("while the lane waits for its replay");

    // the sync ends the wait, and the replay follows at once
    lane_script[burst_lane].push_back(make_message(TYPE_SYNC, burst_lane, 0, 0, 0, 0, 0, 0));
    for (int handle = 0; handle < RECORDS; handle++) begin
      record_t record = snapshot.records[handle];
      if (record.valid && !record.own)
        lane_script[burst_lane].push_back(make_message(TYPE_ADD, burst_lane, record.slot, record.side, record.level, handle, record.remaining, 0));
    end
    for (int handle = 0; handle < RECORDS; handle++) begin
      record_t record = snapshot.records[handle];
      if (record.valid && record.own)
        lane_script[burst_lane].push_back(make_message(TYPE_ADD, burst_lane, record.slot, record.side, record.level, handle, record.remaining, 1));
    end
    wait_scripts();
    traffic = TRAFFIC_RANDOM;
    traffic_lanes = 4'hf;
    traffic_percent = 40;
    run(400);
    traffic = TRAFFIC_OFF;
    final_check("after the replay");

    // a core reset while a lane waits for its replay clears the wait
    for (int cycle = 0; cycle < 7; cycle++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        send(channel, make_message(TYPE_ORIGIN, 1, channel, cycle % 2, 3, 0, 0, 0));
      tick();
    end
    if (!model.resync[1])
      fail("bench: the second burst did not overflow");
    run(60);
    pulse_core_reset();
    wait_core_up();
    wait_core_edge(core_e0 + FIRST_ACCEPTED);
    configure(standard_tables());
    traffic = TRAFFIC_RANDOM;
    run(300);
    traffic = TRAFFIC_OFF;
    final_check("after a core reset during a replay wait");
  endtask

  // a message after every clock gate has closed
  task automatic test_wake();
    int capture;
    int seen;
    int key = quote_key(6, 1);

    configure(standard_tables());
    for (int lane = 0; lane < LANES; lane++)
      script_quote(lane, key, 5, 2, 1000);
    drain();

    for (int lane = 0; lane <= LANES; lane++) begin
      run(400);
      record_action_edges = 1;
      action_edges.delete();
      capture = core_edge + 2;
      if (lane < LANES) begin
        send(0, make_message(TYPE_ADD, lane, 6, 1, 5, 200 + lane, 77, 0));
      end else begin
        for (int channel = 0; channel < CHANNELS; channel++)
          send(channel, make_message(TYPE_EXECUTE, channel, 6, 1, 5, 200 + channel, 7, 0));
      end
      tick();
      run(40);
      record_action_edges = 0;
      if (action_edges.size() == 0) begin
        fail($sformatf("no action after a wake (lane %0d, 4 for all)", lane));
      end else begin
        seen = action_edges[0] - capture;
        if (lane < LANES)
          $display("wake: lane %0d, action after edge F+%0d", lane, seen);
        else
          $display("wake: all lanes, first action after edge F+%0d", seen);
        if (seen > 14)
          fail($sformatf("action after edge F+%0d from idle, the limit is F+14", seen));
      end
    end
    final_check("wake");
  endtask

  // The first accesses after a core reset: a message captured at
  // E0+132 is dropped and counted, one at E0+133 is taken, and of the
  // grants at E0+1 to E0+3 only the last counts. The quotes taken rest at
  // the marked entry, and each first action must be the decision of tables
  // that are all 0, in every field.
  task automatic first_accesses_after_core_reset(bit read_status);
    int seen;
    int key = quote_key(15, 0);
    bit [23:0] status_word;
    decider_tables empty = new();
    decider_tables marked = new();
    credit_mode = CREDIT_NONE;
    reset_grants = 3'b111;
    wait_core_up();

    // the status copy holds no count from before the reset
    if (read_status) begin
      ring_read('h81, status_word);
      if (status_word != 0)
        fail($sformatf("lane 0 unexpected count %0d read after a core reset", status_word));
      ring_read('h80, status_word);
      if (status_word[18])
        fail("lane 0 reads ready before its clear has ended");
    end
    wait_core_edge(core_e0 + FIRST_ACCEPTED - 30);
    traffic = TRAFFIC_OFF;
    wait_core_edge(core_e0 + FIRST_ACCEPTED - 3);
    for (int lane = 0; lane < LANES; lane++)
      send(lane, make_message(TYPE_ADD, lane, 14, 1, 3, 501, 900, 1));
    tick();
    for (int lane = 0; lane < LANES; lane++)
      send(lane, make_message(TYPE_ADD, lane, 15, 0, 2, 500, 700, 1));
    tick();
    if (core_edge != core_e0 + FIRST_ACCEPTED - 1)
      fail("bench: first messages not placed at E0+132 and E0+133");

    seen = actions;
    record_action_edges = 1;
    action_edges.delete();
    action_keys.delete();
    recorded_actions.delete();
    run(100);
    if (actions - seen != 1)
      fail($sformatf("%0d actions on the grants at E0+1 to E0+3, expected 1", actions - seen));
    credit_mode = CREDIT_FULL;
    run(60);
    record_action_edges = 0;
    if (actions - seen != 4)
      fail($sformatf("%0d actions for the four quotes taken at E0+133", actions - seen));

    // every field against empty tables
    marked.write(7'(MARK_ADDRESS), 24'(MARK_VALUE));
    foreach (recorded_actions[i]) begin
      action_t action = recorded_actions[i];
      int lane = int'(action.instr) >> 4;
      update_t state = model.lanes[lane].state(key);
      action_t expected = empty.decide(state, lane);
      expected.sequence_number = 11'(i);
      if (model.same_action(expected, marked.decide(state, lane)))
        fail($sformatf("bench: the marked entry does not show in the first action of lane %0d", lane));
      if (action != expected)
        fail($sformatf("first action %0d after a core reset is %s, expected %s with every table at 0", i, action_text(action), action_text(expected)));
    end
  endtask

  // A ring frame sampled before ring edge E0+5 is lost, and one sampled at
  // E0+5 is taken.
  task automatic first_access_after_ring_reset(int resets_before);
    ring_request_t early;
    ring_request_t last_lost;
    ring_request_t first;
    int early_id;
    int last_lost_id;
    int first_id;
    int limit = 2000;
    while ((ring_resets <= resets_before || !ring_up) && limit > 0) begin
      tick();
      limit--;
    end
    early_id = ring_post(ring_word(0, 'h88, 0), ring_e0 + 1, 1);
    last_lost_id = ring_post(ring_word(0, 'h86, 0), ring_e0 + 4, 1);
    first_id = ring_post(ring_word(0, 'h88, 0), ring_e0 + 5, 0);
    ring_wait(early_id, early);
    ring_wait(last_lost_id, last_lost);
    ring_wait(first_id, first);
    if (first.state != RING_DONE)
      fail("the status read sampled at ring E0+5 was not answered");
  endtask

  // both resets together, each domain's first access after them
  task automatic both_resets();
    int resets_before = ring_resets;
    bit side_done = 0;
    pulse_core_reset();
    pulse_ring_reset();
    fork
      begin
        first_access_after_ring_reset(resets_before);
        side_done = 1;
      end
    join_none
    first_accesses_after_core_reset(0);
    while (!side_done)
      tick();
  endtask

  task automatic test_resets();
    bit side_done;
    int resets_before;
    ring_state_t state;
    configure(standard_tables());
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 60;
    run(300);

    // rst_n alone, in mid-traffic, with action credits in flight
    write_mark();
    if (outstanding() == 0)
      fail("bench: no credits in flight before the core reset");
    if (model.unexpected[0] == 0)
      fail("bench: no unexpected count on lane 0 before the core reset");
    pulse_core_reset();
    first_accesses_after_core_reset(1);
    run(edges_for_ring_cycles(24));
    final_check("after rst_n alone");
    configure(standard_tables());
    traffic = TRAFFIC_RANDOM;
    run(300);

    // ring_rst_n alone, with a table write under way
    resets_before = ring_resets;
    side_done = 0;
    fork
      begin
        ring_write_try('h41, 30000, state);
        side_done = 1;
      end
    join_none
    while (ring_flight.size() == 0)
      tick();
    run(2);
    pulse_ring_reset();
    first_access_after_ring_reset(resets_before);
    while (!side_done)
      tick();
    ring_write('h41, 30000);
    run(300);
    traffic = TRAFFIC_OFF;
    final_check("after ring_rst_n alone");

    // both together
    traffic = TRAFFIC_RANDOM;
    run(200);
    write_mark();
    both_resets();
    final_check("after both resets");
    configure(standard_tables());
    traffic = TRAFFIC_RANDOM;
    run(400);
    traffic = TRAFFIC_OFF;
    final_check("resets end");
  endtask

  // Each reset placed at every cycle of a table write's transfer from the
  // ring to the core. The handshake must come back to idle, which the next
  // write shows, and the tables must end as last written.
  task automatic test_transfer();
    ring_request_t result;
    int span = edges_for_ring_cycles(16);

    for (int offset = 0; offset < span; offset++) begin
      int id = ring_post(ring_word(1, 'h40, offset), 0, 0);
      int sampled;
      while (ring_flight.size() == 0)
        tick();
      while (ring_edge < ring_last_sample_edge)
        tick();
      sampled = ring_sample_core_edge;
      wait_core_edge(sampled + offset);
      pulse_core_reset();
      ring_wait(id, result);
      wait_core_up();
      wait_core_edge(core_e0 + 8);
      ring_write('h41, offset + 1, 40);
    end

    for (int offset = 0; offset < 16; offset++) begin
      int id = ring_post(ring_word(1, 'h40, offset), 0, 0);
      int resets_before;
      int target;
      while (ring_flight.size() == 0)
        tick();
      target = ring_last_sample_edge + offset;
      while (ring_edge < target)
        tick();
      resets_before = ring_resets;
      pulse_ring_reset();
      ring_wait(id, result);
      wait_ring_up(resets_before);
      ring_write('h41, offset + 100, 40);
    end

    configure(standard_tables());
    wait_core_edge(core_e0 + FIRST_ACCEPTED);
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 50;
    run(600);
    traffic = TRAFFIC_OFF;
    final_check("after resets across transfers");
  endtask

  // ring_rst_n alone while the core runs. The decider first spends every
  // credit with updates still waiting, so that one grant at the first core
  // edge after ring_rst_n rises shows as exactly one action. Our own add
  // captured at that edge must open its quote.
  task automatic ring_reset_under_core_access();
    int lane = rng.below(LANES);
    int key = -1;
    int handle;
    int seen;
    int resets_before;
    real release_ns;

    // spend the decider's credits
    credit_mode = CREDIT_NONE;
    for (int other = 0; other < LANES; other++)
      for (int quote = 0; quote < 5; quote++)
        script_quote(other, quote, rng.below(8), 1, rng.between(200, 2000));
    wait_scripts();
    run(100);
    if (outstanding() != 0)
      fail($sformatf("bench: %0d action credits left before the ring reset", outstanding()));
    for (int candidate = 5; candidate < QUOTES && key < 0; candidate++)
      if (!model.lanes[lane].quote_valid[candidate])
        key = candidate;
    handle = free_handle(lane);
    if (key < 0 || handle < 0)
      fail($sformatf("bench: lane %0d has no free quote for the access after the ring reset", lane));

    // message and grant at the first core edge after release
    seen = actions;
    resets_before = ring_resets;
    release_ns = $realtime + RESET_NS;
    pulse_ring_reset();
    while ($realtime + 1.5 * period_ns < release_ns)
      tick();
    send(0, make_message(TYPE_ADD, lane, key / 2, key % 2, rng.below(LEVELS), handle, rng.between(200, 2000), 1));
    forced_grants = 1;
    tick();
    if ($realtime + period_ns / 2.0 < release_ns || $realtime - period_ns / 2.0 > release_ns)
      fail("bench: access after the ring reset not placed at the first core edge after it");

    first_access_after_ring_reset(resets_before);
    run(40);
    if (actions - seen != 1)
      fail($sformatf("%0d actions on the grant at the first core edge after ring_rst_n rose, expected 1", actions - seen));
    credit_mode = CREDIT_FULL;
    run(60);
    drain();
    if (!model.lanes[lane].quote_valid[key] || !model.has_action[lane * QUOTES + key])
      fail($sformatf("own add on lane %0d key %0d at the first core edge after ring_rst_n rose gave no action", lane, key));
  endtask

  // ring_rst_n alone, then rst_n alone 0 to 3 cycles after ring_rst_n has risen
  task automatic resets_alone();
    int resets_before = ring_resets;
    bit ring_done = 0;
    pulse_ring_reset();
    fork
      begin
        first_access_after_ring_reset(resets_before);
        ring_done = 1;
      end
    join_none
    while (!ring_rst_n)
      tick();
    run(rng.below(4));
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 60;
    pulse_core_reset();
    first_accesses_after_core_reset(0);
    while (!ring_done)
      tick();
  endtask

  // Both domains start from random register contents. By default each
  // reset comes alone first, rst_n as soon as ring_rst_n has risen, so
  // that the core still holds its random contents. Both together follow
  // in mid-traffic. With +first=both the order is reversed, so that both
  // resets meet the random contents. Then ring_rst_n comes alone again
  // with the core running. Every reset is held low for exactly its
  // minimum length.
  task automatic test_cold();
    core_known = 0;
    ring_known = 0;
    rst_n = 1;
    ring_rst_n = 1;
    run(rng.between(1, 8));

    if (first_reset == "both") begin
      traffic = TRAFFIC_RANDOM;
      traffic_percent = 60;
      run(rng.below(4));
      both_resets();
      final_check("after both resets from a random start");

      configure(standard_tables());
      traffic = TRAFFIC_RANDOM;
      run(200);
      write_mark();
      resets_alone();
      final_check("after each reset alone");
    end else begin
      resets_alone();
      final_check("after each reset alone from a random start");

      configure(standard_tables());
      traffic = TRAFFIC_RANDOM;
      run(200);
      write_mark();
      both_resets();
      final_check("after both resets");
    end

    // ring_rst_n alone again
    configure(standard_tables());
    ring_reset_under_core_access();
    final_check("after ring_rst_n alone");
  endtask

  // ------------------------------------------------------------------

  initial begin
    int limit_us = 300;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      feed_data[channel] = '0;
      pending_valid[channel] = 0;
      pending[channel] = '0;
    end
    for (int lane = 0; lane < LANES; lane++)
      workload_key[lane] = 0;
    for (int key = 0; key < KEYS; key++)
      capture_edge[key] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    $display("run %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    // A caller may put its own +verilator+seed ahead of the run's. The
    // simulator takes the last one and $value$plusargs the first, so the
    // run gives the same number as +seed and the bench looks for that one.
    if (test_name == "cold") begin
      int start_mode = 0;
      if (!$value$plusargs("verilator+rand+reset+%d", start_mode) || !$test$plusargs($sformatf("verilator+seed+%0d", seed)))
        fail($sformatf("bench: test=cold needs +verilator+rand+reset+2 and +verilator+seed+%0d", seed));
      else
        $display("random start: +verilator+rand+reset+%0d +verilator+seed+%0d", start_mode, seed);
      void'($value$plusargs("first=%s", first_reset));
      if (first_reset == "both")
        $display("both resets first");
      else if (first_reset != "alone")
        fail({"bench: +first takes alone or both, not ", first_reset});
    end

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", limit_us));
        $finish(0);
      end
    join_none

    if (test_name != "cold")
      power_on();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "random": test_random();
      "stall": test_stall();
      "sequences": test_sequences();
      "burst": test_burst();
      "wake": test_wake();
      "resets": test_resets();
      "transfer": test_transfer();
      "cold": test_cold();
      default: fail({"no run named ", test_name});
    endcase

    $display("run %s: %0d messages, %0d actions (%0d keep, %0d cancel, %0d reprice), %0d ring writes with %0d retries, %0d edges",
             test_name, messages_sent, kind_count[0] + kind_count[1] + kind_count[2], kind_count[0], kind_count[1], kind_count[2],
             ring_writes, ring_retries, core_edge);
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

endmodule
