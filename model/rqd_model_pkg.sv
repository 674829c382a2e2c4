// Reference model of the lanes, crossbar and decider, for the testbench
package rqd_model_pkg;
  import rqd_pkg::*;

  localparam int CANDIDATES = DECIDER_CANDIDATES;
  localparam int CHANNELS = 4;
  localparam int QUOTES = SLOTS * 2;
  localparam int KEYS = LANES * QUOTES;
  localparam int RECORDS = 512;
  localparam int TOTAL_LIMIT = 1 << QUANTITY_WIDTH;
  localparam int COUNTER_MAX = 65535;
  localparam int EPOCHS = 1 << EPOCH_WIDTH;

  // capture edges after E0 that matter for drops
  localparam int FIRST_COUNTED = 3;
  localparam int FIRST_ACCEPTED = 133;

  // A sync message inside this window after an overflow may or may not find the
  // lane ready, so the stimulus must keep it out. The lane is ready about 136
  // edges after the drop.
  localparam int SYNC_EARLY_LIMIT = 100;
  localparam int SYNC_LATE_LIMIT = 250;

  // feed message fields, bits 42:0 of the 128-bit word
  typedef struct packed {
    bit own;
    bit [2:0] message_type;
    bit [1:0] lane;
    bit [3:0] slot;
    bit side;
    bit [2:0] level;
    bit [8:0] handle;
    bit [19:0] quantity;
  } message_t;

  typedef struct packed {
    bit valid;
    bit [3:0] slot;
    bit side;
    bit [2:0] level;
    bit [19:0] remaining;
    bit own;
    bit [11:0] epoch;
    bit behind;
  } record_t;

  // same layout as the lane's update
  typedef struct packed {
    bit [7:0][4:0] totals;
    bit [2:0] origin;
    bit [19:0] size;
    bit [19:0] ahead;
    bit [2:0] level;
    bit [11:0] epoch;
    bit side;
    bit [3:0] slot;
  } update_t;

  // same layout as act_data
  typedef struct packed {
    bit [1:0] kind;
    bit [5:0] instr;
    bit side;
    bit [11:0] epoch;
    bit [2:0] level;
    bit [2:0] target;
    bit [19:0] size;
    bit [37:0] score;
    bit [10:0] sequence_number;
  } action_t;

  // drop classes of a capture edge around a core reset
  typedef enum int {
    FEED_OPEN,
    FEED_LOST,
    FEED_MAYBE_COUNTED,
    FEED_COUNTED
  } feed_phase_t;

  // xorshift source, so that a seed gives the same stimulus on RTL and netlists
  class random_source;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      bit [31:0] value = next();
      return int'(value % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic int quote_key(int slot, int side);
    return slot * 2 + side;
  endfunction

  function automatic bit [4:0] queue_code(bit [19:0] queue);
    int length;
    int code;
    if (queue < 2)
      return queue[4:0];
    length = 0;
    for (int i = 0; i < QUANTITY_WIDTH; i++)
      if (queue[i])
        length = i + 1;
    code = 2 * length - 2 + int'(queue[length - 2]);
    return (code > 31) ? 5'd31 : code[4:0];
  endfunction

  // one lane's book: records, level totals and quote state
  class lane_model;
    record_t records[RECORDS];
    bit quote_valid[QUOTES];
    bit [2:0] quote_level[QUOTES];
    bit [19:0] quote_ahead[QUOTES];
    bit [19:0] quote_size[QUOTES];
    bit [11:0] epoch[QUOTES];
    bit [2:0] origin[QUOTES];
    bit [19:0] totals[QUOTES][LEVELS];
    int live_records;

    function new();
      clear();
    endfunction

    function void clear();
      for (int h = 0; h < RECORDS; h++)
        records[h] = '0;
      for (int k = 0; k < QUOTES; k++) begin
        quote_valid[k] = 0;
        quote_level[k] = 0;
        quote_ahead[k] = 0;
        quote_size[k] = 0;
        epoch[k] = 0;
        origin[k] = 0;
        for (int l = 0; l < LEVELS; l++)
          totals[k][l] = 0;
      end
      live_records = 0;
    endfunction

    function bit is_ahead(record_t record, int key);
      if (record.own || !quote_valid[key] || record.level != quote_level[key])
        return 0;
      return !(record.behind && record.epoch == epoch[key]);
    endfunction

    function bit is_our_order(record_t record, int key);
      return quote_valid[key] && record.own && record.level == quote_level[key] && record.epoch == epoch[key];
    endfunction

    function bit accepts(message_t message);
      record_t record = records[message.handle];
      int key = quote_key(message.slot, message.side);
      bit same_place = record.valid && record.slot == message.slot && record.side == message.side && record.level == message.level;
      case (message.message_type)
        TYPE_ADD:
          return !record.valid && message.quantity != 0 && int'(totals[key][message.level]) + int'(message.quantity) < TOTAL_LIMIT && !(message.own && quote_valid[key]);
        TYPE_EXECUTE, TYPE_REDUCE:
          return same_place && message.quantity != 0 && message.quantity <= record.remaining;
        TYPE_DELETE:
          return same_place;
        TYPE_ORIGIN:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    // returns 0 for a message that is not accepted, which changes nothing
    function bit apply(message_t message);
      int key = quote_key(message.slot, message.side);
      record_t record;
      bit [19:0] removed;

      if (!accepts(message))
        return 0;
      record = records[message.handle];

      case (message.message_type)
        TYPE_ADD: begin
          record = '0;
          record.valid = 1;
          record.slot = message.slot;
          record.side = message.side;
          record.level = message.level;
          record.remaining = message.quantity;
          record.own = message.own;
          if (message.own) begin
            epoch[key] = epoch[key] + 1'b1;
            quote_valid[key] = 1;
            quote_level[key] = message.level;
            quote_ahead[key] = totals[key][message.level];
            quote_size[key] = message.quantity;
            record.epoch = epoch[key];
            record.behind = 0;
          end else begin
            record.epoch = epoch[key];
            record.behind = quote_valid[key] && quote_level[key] == message.level;
          end
          totals[key][message.level] = totals[key][message.level] + message.quantity;
          live_records++;
        end

        TYPE_ORIGIN:
          origin[key] = message.level;

        default: begin
          removed = (message.message_type == TYPE_DELETE) ? record.remaining : message.quantity;
          if (is_our_order(record, key)) begin
            quote_size[key] = quote_size[key] - removed;
            if (quote_size[key] == 0) begin
              quote_valid[key] = 0;
              quote_ahead[key] = 0;
            end
          end else if (is_ahead(record, key)) begin
            quote_ahead[key] = (removed > quote_ahead[key]) ? 20'd0 : quote_ahead[key] - removed;
          end
          record.remaining = record.remaining - removed;
          if (record.remaining == 0) begin
            record.valid = 0;
            live_records--;
          end
          totals[key][message.level] = totals[key][message.level] - removed;
        end
      endcase

      records[message.handle] = record;
      return 1;
    endfunction

    function update_t state(int key);
      update_t update;
      update.slot = key[4:1];
      update.side = key[0];
      update.epoch = epoch[key];
      update.level = quote_level[key];
      update.ahead = quote_ahead[key];
      update.size = quote_size[key];
      update.origin = origin[key];
      for (int l = 0; l < LEVELS; l++)
        update.totals[l] = queue_code(totals[key][l]);
      return update;
    endfunction
  endclass

  // decider tables as written over the ring
  class decider_tables;
    bit [7:0] edge_ticks[2][LEVELS];
    bit [7:0] adverse[2][LEVELS];
    bit [7:0] fill[32];
    bit [23:0] penalty;
    bit [23:0] hysteresis;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < 2; s++)
        for (int r = 0; r < LEVELS; r++) begin
          edge_ticks[s][r] = 0;
          adverse[s][r] = 0;
        end
      for (int c = 0; c < 32; c++)
        fill[c] = 0;
      penalty = 0;
      hysteresis = 0;
    endfunction

    function void write(bit [6:0] address, bit [23:0] data);
      if (address < 7'h10)
        edge_ticks[address[3]][address[2:0]] = data[7:0];
      else if (address < 7'h20)
        adverse[address[3]][address[2:0]] = data[7:0];
      else if (address < 7'h40)
        fill[address[4:0]] = data[7:0];
      else if (address == 7'h40)
        penalty = data;
      else if (address == 7'h41)
        hysteresis = data;
    endfunction

    function decider_tables copy();
      decider_tables twin = new();
      twin.edge_ticks = edge_ticks;
      twin.adverse = adverse;
      twin.fill = fill;
      twin.penalty = penalty;
      twin.hysteresis = hysteresis;
      return twin;
    endfunction

    function longint unit(int side, int relative, bit [4:0] code);
      return longint'(edge_ticks[side][relative]) * longint'(fill[code]) - longint'(adverse[side][relative]) * 256;
    endfunction

    // the action for an update, sequence left at 0
    function action_t decide(update_t update, int lane);
      action_t action;
      int our_relative;
      int candidates[$];
      longint our_score;
      longint best_score;
      longint score;
      int best_level;

      action = '0;
      action.instr = {lane[1:0], update.slot};
      action.side = update.side;
      action.epoch = update.epoch;
      action.level = update.level;
      action.size = update.size;

      our_relative = (int'(update.level) - int'(update.origin)) & 7;
      our_score = longint'(update.size) * unit(update.side, our_relative, queue_code(update.ahead));

      // nearest relative positions first, the lower one at equal distance
      for (int distance = 1; distance < LEVELS; distance++) begin
        if (our_relative - distance >= 0)
          candidates.push_back(our_relative - distance);
        if (our_relative + distance < LEVELS)
          candidates.push_back(our_relative + distance);
      end

      best_score = 0;
      best_level = 0;
      for (int i = 0; i < CANDIDATES; i++) begin
        int relative = candidates[i];
        int level = (relative + int'(update.origin)) & 7;
        score = longint'(update.size) * unit(update.side, relative, update.totals[level]) - longint'(penalty);
        if (i == 0 || score > best_score) begin
          best_score = score;
          best_level = level;
        end
      end

      if (our_score <= 0 && best_score <= 0) begin
        action.kind = KIND_CANCEL;
        action.target = update.level;
        action.score = our_score[37:0];
      end else if (our_score > 0 && our_score + longint'(hysteresis) >= best_score) begin
        action.kind = KIND_KEEP;
        action.target = update.level;
        action.score = our_score[37:0];
      end else begin
        action.kind = KIND_REPRICE;
        action.target = best_level[2:0];
        action.score = best_score[37:0];
      end
      return action;
    endfunction
  endclass

  function automatic string action_text(action_t action);
    string kind_name;
    case (action.kind)
      KIND_KEEP: kind_name = "keep";
      KIND_CANCEL: kind_name = "cancel";
      KIND_REPRICE: kind_name = "reprice";
      default: kind_name = "bad-kind";
    endcase
    return $sformatf("%s instr %0d side %0d epoch %0d level %0d target %0d size %0d score %0d seq %0d",
                     kind_name, action.instr, action.side, action.epoch, action.level, action.target,
                     action.size, $signed(action.score), action.sequence_number);
  endfunction

  function automatic string field_differences(action_t seen, action_t expected);
    string text = "";
    if (seen.kind != expected.kind)
      text = {text, $sformatf(" kind %0d/%0d", seen.kind, expected.kind)};
    if (seen.epoch != expected.epoch)
      text = {text, $sformatf(" epoch %0d/%0d", seen.epoch, expected.epoch)};
    if (seen.level != expected.level)
      text = {text, $sformatf(" level %0d/%0d", seen.level, expected.level)};
    if (seen.target != expected.target)
      text = {text, $sformatf(" target %0d/%0d", seen.target, expected.target)};
    if (seen.size != expected.size)
      text = {text, $sformatf(" size %0d/%0d", seen.size, expected.size)};
    if (seen.score != expected.score)
      text = {text, $sformatf(" score %0d/%0d", $signed(seen.score), $signed(expected.score))};
    return (text == "") ? " none" : text;
  endfunction

  // The whole block: crossbar slices, lanes, status counters, the table
  // versions that an action may have used, and the quote history that
  // every action is matched against.
  class top_model;
    lane_model lanes[LANES];

    // crossbar slices
    int pointer[LANES];
    bit pointer_known[LANES];
    message_t fifo[LANES][$];

    // status
    int unsigned dropped[LANES];
    int unsigned dropped_maybe[LANES];
    int unsigned unexpected[LANES];
    bit overflow[LANES];
    bit resync[LANES];
    int resync_edge[LANES];
    int overflow_edge[LANES];
    bit credit_error;

    // core reset
    bit core_in_reset;
    int e0;

    // table versions with the edges from which each may and must be in use
    decider_tables versions[$];
    int version_from[$];
    int version_certain[$];

    // quote history per (instrument, side)
    update_t history[KEYS][$];
    int matched[KEYS];
    bit has_action[KEYS];
    int actions_of[KEYS];
    action_t last_action[KEYS];
    int last_action_edge[KEYS];
    bit epoch_seen[KEYS];
    bit [11:0] newest_epoch[KEYS];

    int unsigned offered_messages[LANES];

    function new();
      for (int n = 0; n < LANES; n++) begin
        lanes[n] = new();
        offered_messages[n] = 0;
      end
      core_reset(0);
    endfunction

    // rst_n falls: every clk register returns to its reset state
    function void core_reset(int at_edge);
      decider_tables zero = new();
      for (int n = 0; n < LANES; n++) begin
        lanes[n].clear();
        pointer[n] = 0;
        pointer_known[n] = 1;
        fifo[n].delete();
        dropped[n] = 0;
        dropped_maybe[n] = 0;
        unexpected[n] = 0;
        overflow[n] = 0;
        resync[n] = 0;
        resync_edge[n] = at_edge;
        overflow_edge[n] = 0;
      end
      credit_error = 0;
      core_in_reset = 1;
      e0 = 0;
      versions.delete();
      version_from.delete();
      version_certain.delete();
      versions.push_back(zero);
      version_from.push_back(at_edge);
      version_certain.push_back(at_edge);
      for (int k = 0; k < KEYS; k++) begin
        history[k].delete();
        matched[k] = -1;
        has_action[k] = 0;
        actions_of[k] = 0;
        last_action[k] = '0;
        last_action_edge[k] = 0;
        epoch_seen[k] = 0;
        newest_epoch[k] = 0;
      end
    endfunction

    function void core_release(int first_high_edge);
      core_in_reset = 0;
      e0 = first_high_edge;
    endfunction

    function feed_phase_t feed_phase(int capture);
      if (core_in_reset || capture <= e0)
        return FEED_LOST;
      if (capture < e0 + FIRST_COUNTED)
        return FEED_MAYBE_COUNTED;
      if (capture < e0 + FIRST_ACCEPTED)
        return FEED_COUNTED;
      return FEED_OPEN;
    endfunction

    function void count_drop(int lane, int count);
      dropped[lane] = (dropped[lane] + count > COUNTER_MAX) ? COUNTER_MAX : dropped[lane] + count;
    endfunction

    function void count_unexpected(int lane);
      if (unexpected[lane] < COUNTER_MAX)
        unexpected[lane]++;
    endfunction

    // the order in which a slice takes this cycle's messages for its lane
    function void slice_order(int lane, message_t messages[CHANNELS], bit valid[CHANNELS], ref int order[$]);
      order.delete();
      for (int i = 0; i < CHANNELS; i++) begin
        int channel = (pointer[lane] + i) % CHANNELS;
        if (valid[channel] && messages[channel].lane == lane)
          order.push_back(channel);
      end
    endfunction

    // Messages captured by the feed registers at edge 'capture'. A message
    // reaches the lane model when it leaves the slice, so one that is still
    // in the FIFO at an overflow is never applied. Returns a text for a sync
    // message inside the window where readiness is unknown.
    function string feed(message_t messages[CHANNELS], bit valid[CHANNELS], int capture);
      string problem = "";
      for (int lane = 0; lane < LANES; lane++) begin
        int order[$];
        message_t taken[$];
        feed_phase_t phase;
        int waiting;
        int dropped_now;

        // The pointer moves for kept, dropped and sync messages alike, but
        // a message captured at E0+1 or E0+2 meets the slice around its
        // reset release, so the pointer is then not known.
        slice_order(lane, messages, valid, order);
        phase = feed_phase(capture);
        if (order.size() > 0 && phase != FEED_LOST)
          pointer[lane] = (pointer[lane] + 1) % CHANNELS;

        // before the lane is ready after a core reset
        if (phase != FEED_OPEN && order.size() > 0) begin
          if (phase == FEED_MAYBE_COUNTED)
            pointer_known[lane] = 0;
          foreach (order[i]) begin
            if (messages[order[i]].message_type == TYPE_SYNC)
              continue;
            offered_messages[lane]++;
            if (phase == FEED_COUNTED)
              count_drop(lane, 1);
            else if (phase == FEED_MAYBE_COUNTED)
              dropped_maybe[lane]++;
          end
          order.delete();
        end

        // syncs and the replay wait
        foreach (order[i]) begin
          message_t message = messages[order[i]];
          if (message.message_type == TYPE_SYNC) begin
            if (resync[lane]) begin
              if (capture - overflow_edge[lane] >= SYNC_EARLY_LIMIT && capture - overflow_edge[lane] < SYNC_LATE_LIMIT)
                problem = $sformatf("sync for lane %0d at %0d edges after its overflow, where readiness is not fixed", lane, capture - overflow_edge[lane]);
              if (capture - overflow_edge[lane] >= SYNC_LATE_LIMIT) begin
                resync[lane] = 0;
                resync_edge[lane] = capture;
                replay_started(lane);
              end
            end
            continue;
          end
          offered_messages[lane]++;
          if (resync[lane])
            count_drop(lane, 1);
          else
            taken.push_back(message);
        end

        // the oldest message to the lane's input register, the rest into the FIFO
        waiting = fifo[lane].size() + taken.size() - 1;
        dropped_now = (waiting > SLICE_DEPTH) ? waiting - SLICE_DEPTH : 0;
        if (dropped_now > 0) begin
          count_drop(lane, dropped_now);
          overflow[lane] = 1;
          resync[lane] = 1;
          resync_edge[lane] = capture;
          overflow_edge[lane] = capture;
          fifo[lane].delete();
          lanes[lane].clear();
          continue;
        end
        foreach (taken[i])
          fifo[lane].push_back(taken[i]);
        if (fifo[lane].size() > 0)
          apply_to_lane(lane, fifo[lane].pop_front());
      end
      return problem;
    endfunction

    function void apply_to_lane(int lane, message_t message);
      int key = quote_key(message.slot, message.side);
      if (!lanes[lane].apply(message)) begin
        count_unexpected(lane);
        return;
      end
      if (lanes[lane].quote_valid[key])
        history[lane * QUOTES + key].push_back(lanes[lane].state(key));
    endfunction

    // a table write sent into the ring; it may be in use from 'from_edge'
    function void table_write_sent(bit [6:0] address, bit [23:0] data, int from_edge);
      decider_tables next = versions[versions.size() - 1].copy();
      next.write(address, data);
      versions.push_back(next);
      version_from.push_back(from_edge);
      version_certain.push_back(32'h7fff_ffff);
    endfunction

    // the node passed it on with done 0, so it never reaches the decider
    function void table_write_refused();
      if (versions.size() > 1) begin
        void'(versions.pop_back());
        void'(version_from.pop_back());
        void'(version_certain.pop_back());
      end
    endfunction

    function void table_write_taken(int certain_edge);
      version_certain[version_certain.size() - 1] = certain_edge;
    endfunction

    // versions that an action at 'at_edge' may have used
    function void usable_versions(int at_edge, ref decider_tables usable[$]);
      int first = 0;
      usable.delete();
      for (int v = 0; v < versions.size(); v++)
        if (version_certain[v] <= at_edge)
          first = v;
      for (int v = first; v < versions.size(); v++)
        if (version_from[v] <= at_edge)
          usable.push_back(versions[v]);
    endfunction

    function bit same_action(action_t seen, action_t expected);
      return seen.kind == expected.kind && seen.epoch == expected.epoch && seen.level == expected.level &&
             seen.target == expected.target && seen.size == expected.size && seen.score == expected.score;
    endfunction

    // An action must be the decision for a state of its quote's history that
    // is no older than the one that the previous action matched.
    function string check_action(action_t action, int at_edge);
      int key = int'(action.instr) * 2 + int'(action.side);
      int lane = int'(action.instr) >> 4;
      int first = (matched[key] < 0) ? 0 : matched[key];
      decider_tables usable[$];
      string text;

      usable_versions(at_edge, usable);

      if (epoch_seen[key] && action.epoch != newest_epoch[key] && ((newest_epoch[key] - action.epoch) & (EPOCHS - 1)) < EPOCHS / 2)
        return $sformatf("action names epoch %0d after one named epoch %0d: %s", action.epoch, newest_epoch[key], action_text(action));

      for (int j = first; j < history[key].size(); j++)
        foreach (usable[v])
          if (same_action(action, usable[v].decide(history[key][j], lane))) begin
            repeat (j)
              void'(history[key].pop_front());
            matched[key] = 0;
            has_action[key] = 1;
            actions_of[key]++;
            last_action[key] = action;
            last_action_edge[key] = at_edge;
            epoch_seen[key] = 1;
            newest_epoch[key] = action.epoch;
            return "";
          end

      if (history[key].size() == 0)
        return $sformatf("action for a quote that has no valid state: %s", action_text(action));
      text = $sformatf("action matches no state of its quote: %s; %0d states from the last match", action_text(action), history[key].size() - first);
      if (first < history[key].size())
        text = {text, "; against the oldest allowed state:", field_differences(action, usable[usable.size() - 1].decide(history[key][first], lane))};
      text = {text, "; against the newest state:", field_differences(action, usable[usable.size() - 1].decide(history[key][history[key].size() - 1], lane))};
      return text;
    endfunction

    // after the traffic has drained: the last action of a valid quote shows its final state
    function string check_final(int key);
      int lane = key / QUOTES;
      int lane_key = key % QUOTES;
      decider_tables usable[$];
      update_t final_state;
      if (!lanes[lane].quote_valid[lane_key])
        return "";
      final_state = lanes[lane].state(lane_key);
      if (!has_action[key])
        return $sformatf("no action for the valid quote of instr %0d side %0d", key / 2, key % 2);
      usable_versions(last_action_edge[key], usable);
      foreach (usable[v])
        if (same_action(last_action[key], usable[v].decide(final_state, lane)))
          return "";
      return $sformatf("last action of instr %0d side %0d is not its final state:%s", key / 2, key % 2,
                       field_differences(last_action[key], usable[usable.size() - 1].decide(final_state, lane)));
    endfunction

    // The replay of a lane begins a new epoch count, so the epoch order
    // check restarts for its quotes.
    function void replay_started(int lane);
      for (int k = lane * QUOTES; k < (lane + 1) * QUOTES; k++)
        epoch_seen[k] = 0;
    endfunction

    function bit [23:0] status_word(int address);
      int lane = (address - 'h80) / 2;
      if (address == 'h88)
        return {23'd0, credit_error};
      if (address >= 'h80 && address < 'h88) begin
        if (address[0] == 0)
          return {5'd0, 1'b1, resync[lane], overflow[lane], dropped[lane][15:0]};
        return {8'd0, unexpected[lane][15:0]};
      end
      return 0;
    endfunction
  endclass

endpackage
