Ring write in core reset: the reset test also streams ring writes across core resets (test_ring_reset).
--- a/tb/rqd_tb.sv
+++ b/tb/rqd_tb.sv
@@ -403,6 +403,7 @@
   int action_count = 0;
   int kind_count [3] = '{0, 0, 0};
   bit actions_forbidden = 0;
+  bit probe_actions = 0;
   int last_action_core_edge = 0;
   int action_edges [$];
   int action_keys [$];
@@ -438,9 +439,13 @@
       action_count++;
       if (action.kind < 3)
         kind_count[action.kind]++;
-      problem = model.check_action(action, core_edge);
-      if (problem != "")
-        fail(problem);
+      if (probe_actions) begin
+        note_probe_action(action);
+      end else begin
+        problem = model.check_action(action, core_edge);
+        if (problem != "")
+          fail(problem);
+      end
       last_action_core_edge = core_edge;
       if (record_action_edges) begin
         action_edges.push_back(core_edge);
@@ -553,8 +558,8 @@
   // ------------------------------------------------------------------
   // resets
 
-  // rst_n low for exactly the minimum length, from the current cycle
-  task automatic pulse_core_reset();
+  // rst_n low for the minimum length unless given, from the current cycle
+  task automatic pulse_core_reset(real length_ns = RESET_NS);
     rst_n = 0;
     core_reset_held = 1;
     model.core_reset(core_edge);
@@ -567,7 +572,7 @@
     forced_grants = 0;
     fork
       begin
-        #(RESET_NS);
+        #(length_ns);
         rst_n = 1;
       end
     join_none
@@ -2170,6 +2175,500 @@
   endtask
 
   // ------------------------------------------------------------------
+  // ring writes across core resets
+
+  // The probe quote (lane 0, slot 0, bid, level 0, origin 0) is the only
+  // quote, and an origin message flags it in every cycle. Only edge[0][1]
+  // and fill[0] are set, so every action is a reprice to level 1 whose
+  // score is size x edge x fill - penalty, and each action shows the
+  // penalty that its lookup read.
+  localparam int PROBE_SIZE = 40000;
+  localparam int PROBE_EDGE = 200;
+  localparam int PROBE_FILL = 250;
+  localparam int PROBE_GAP_LIMIT = 16;
+
+  // addresses the probe never reads
+  localparam int UNREAD_COUNT = 8;
+  localparam int UNREAD_ADDRESSES [UNREAD_COUNT] = '{'h0b, 'h17, 'h2c, 'h3f, 'h41, 'h42, 'h5d, 'h7f};
+
+  typedef enum int {
+    STREAM_OFF,
+    STREAM_ACROSS,
+    STREAM_SETUP,
+    STREAM_RESEND_SETUP,
+    STREAM_RESEND_PENALTY
+  } stream_t;
+
+  stream_t stream_mode = STREAM_OFF;
+  int stream_reset = -1;
+  bit stream_release_known = 0;
+  int stream_setup_turn = 0;
+  bit probe_feeding = 0;
+
+  // A family is one address and data, sent new once and then again until
+  // it comes back with done set. Penalty families each have their own data.
+  int family_address [$];
+  int family_data [$];
+  bit family_penalty [$];
+  int family_taken_attempt [$];
+  int family_refusals [$];
+  int penalty_family_of [int];
+  int setup_resends [$];
+  int penalty_resends [$];
+
+  // every frame sent
+  int attempt_family [$];
+  int attempt_request [$];
+  int attempt_sample_edge [$];
+  bit attempt_replied [$];
+  bit attempt_done [$];
+  int attempts_in_flight [$];
+  bit sampled_at [int];
+
+  // penalty at each lookup
+  real sample_ns [$];
+  int sample_penalty [$];
+  int probe_last_edge = 0;
+
+  // core resets of the run
+  real reset_fall_ns [$];
+  int reset_first_edge [$];
+  int reset_release_edge [$];
+
+  real ring_edge_ns [int];
+  int ring_edges_seen = 0;
+  real core_rise_ns = 0;
+  real clock_toggle_ns = 0;
+
+  always @(posedge clk)
+    core_rise_ns = $realtime;
+
+  always @(posedge clk or negedge clk)
+    clock_toggle_ns = $realtime;
+
+  function automatic decider_tables probe_tables(int penalty);
+    decider_tables tables = new();
+    tables.edge_ticks[0][1] = 8'(PROBE_EDGE);
+    tables.fill[0] = 8'(PROBE_FILL);
+    tables.penalty = 24'(penalty);
+    return tables;
+  endfunction
+
+  // The lookup is at F+9 and the action register at F+13.
+  function automatic void note_probe_action(action_t action);
+    longint penalty = longint'(PROBE_SIZE) * PROBE_EDGE * PROBE_FILL - longint'($signed(action.score));
+    decider_tables tables;
+    action_t expected;
+
+    if (action.instr != 0 || action.side != 0 || action.kind != KIND_REPRICE || penalty < 0 || penalty > 'hffffff) begin
+      fail({"probe action shows no penalty: ", action_text(action)});
+      return;
+    end
+    tables = probe_tables(int'(penalty));
+    expected = tables.decide(model.lanes[0].state(quote_key(0, 0)), 0);
+    if (!model.same_action(action, expected))
+      fail({"probe action does not match its quote:", field_differences(action, expected)});
+
+    if (probe_last_edge > 0 && core_edge - probe_last_edge > PROBE_GAP_LIMIT)
+      fail($sformatf("bench: probe actions %0d edges apart", core_edge - probe_last_edge));
+    probe_last_edge = core_edge;
+    sample_ns.push_back(core_rise_ns - 4 * period_ns);
+    sample_penalty.push_back(int'(penalty));
+  endfunction
+
+  function automatic int new_family(int address, int data, bit penalty);
+    family_address.push_back(address);
+    family_data.push_back(data);
+    family_penalty.push_back(penalty);
+    family_taken_attempt.push_back(-1);
+    family_refusals.push_back(0);
+    if (penalty)
+      penalty_family_of[data] = family_address.size() - 1;
+    return family_address.size() - 1;
+  endfunction
+
+  // Multiplying by an odd number is one to one modulo 2^24.
+  function automatic int new_penalty_family();
+    int data = ((family_address.size() + 1) * 2731) & 'hffffff;
+    return new_family('h40, data, 1);
+  endfunction
+
+  // probe entries and unread addresses
+  function automatic int new_setup_family();
+    int turn = stream_setup_turn++;
+    if (turn % 3 == 0)
+      return new_family('h01, PROBE_EDGE, 0);
+    if (turn % 3 == 1)
+      return new_family('h20, PROBE_FILL, 0);
+    return new_family(UNREAD_ADDRESSES[(turn / 3) % UNREAD_COUNT], (turn * 977) & 'hffffff, 0);
+  endfunction
+
+  function automatic void send_attempt(int family);
+    attempt_family.push_back(family);
+    attempt_request.push_back(ring_post(ring_word(1, family_address[family], family_data[family]), 0, 0));
+    attempt_sample_edge.push_back(0);
+    attempt_replied.push_back(0);
+    attempt_done.push_back(0);
+    attempts_in_flight.push_back(attempt_family.size() - 1);
+  endfunction
+
+  // replies and resends
+  function automatic void collect_replies();
+    int flying [$];
+    foreach (attempts_in_flight[i]) begin
+      int attempt = attempts_in_flight[i];
+      int family = attempt_family[attempt];
+      ring_request_t request;
+      if (!ring_finished.exists(attempt_request[attempt])) begin
+        flying.push_back(attempt);
+        continue;
+      end
+      request = ring_finished[attempt_request[attempt]];
+      ring_finished.delete(attempt_request[attempt]);
+      attempt_sample_edge[attempt] = request.sample_edge;
+      sampled_at[request.sample_edge] = 1;
+      if (request.state == RING_LOST) begin
+        fail($sformatf("write %h sampled at ring edge %0d was lost", request.frame, request.sample_edge));
+        continue;
+      end
+      attempt_replied[attempt] = 1;
+      attempt_done[attempt] = request.state == RING_DONE;
+      if (attempt_done[attempt]) begin
+        family_taken_attempt[family] = attempt;
+      end else begin
+        family_refusals[family]++;
+        if (family_penalty[family])
+          penalty_resends.push_back(family);
+        else
+          setup_resends.push_back(family);
+      end
+    end
+    attempts_in_flight = flying;
+  endfunction
+
+  // one frame per ring cycle
+  always @(posedge ring_clk) begin
+    int next_sample;
+    ring_edges_seen++;
+    ring_edge_ns[ring_edges_seen] = $realtime;
+    next_sample = ring_edges_seen + 1;
+    if (attempts_in_flight.size() > 0)
+      collect_replies();
+    if (ring_waiting.size() == 0)
+      case (stream_mode)
+        STREAM_ACROSS:
+          if (stream_release_known && next_sample >= reset_release_edge[stream_reset] + 2)
+            send_attempt(new_setup_family());
+          else
+            send_attempt(new_penalty_family());
+        STREAM_SETUP:
+          send_attempt(new_setup_family());
+        STREAM_RESEND_SETUP:
+          if (setup_resends.size() > 0)
+            send_attempt(setup_resends.pop_front());
+        STREAM_RESEND_PENALTY:
+          if (penalty_resends.size() > 0)
+            send_attempt(penalty_resends.pop_front());
+        default: ;
+      endcase
+  end
+
+  // probe quote flagged every cycle
+  initial
+    forever begin
+      tick();
+      if (probe_feeding && lane_script[0].size() == 0)
+        lane_script[0].push_back(make_message(TYPE_ORIGIN, 0, 0, 0, 0, 0, 0, 0));
+    end
+
+  task automatic probe_start();
+    int limit = 2000;
+    int samples = sample_ns.size();
+    wait_core_edge(core_e0 + FIRST_ACCEPTED);
+    lane_script[0].push_back(make_message(TYPE_ADD, 0, 0, 0, 0, 0, PROBE_SIZE, 1));
+    probe_feeding = 1;
+    while (sample_ns.size() == samples && limit > 0) begin
+      tick();
+      limit--;
+    end
+    if (limit == 0)
+      fail("bench: the probe quote gave no action");
+  endtask
+
+  task automatic stream_until_taken(stream_t mode);
+    int limit = 12000;
+    stream_mode = mode;
+    while (((mode == STREAM_RESEND_SETUP ? setup_resends.size() : penalty_resends.size()) > 0 || attempts_in_flight.size() > 0) && limit > 0) begin
+      tick();
+      limit--;
+    end
+    if (limit == 0)
+      fail("bench: resent writes never all taken");
+    stream_mode = STREAM_OFF;
+  endtask
+
+  function automatic void check_clear_of_edges(string what);
+    real half = period_ns / 2.0;
+    real ring_phase = $realtime - ring_edge_ns[ring_edges_seen];
+    if ($realtime - clock_toggle_ns < 0.05 || $realtime - clock_toggle_ns > half - 0.05)
+      fail($sformatf("bench: %s of rst_n at %0.3f ns is too close to a clk edge", what, $realtime));
+    if (ring_phase < 0.2 || ring_phase > RING_PERIOD_NS - 0.2)
+      fail($sformatf("bench: %s of rst_n at %0.3f ns is too close to a ring_clk edge", what, $realtime));
+  endfunction
+
+  // RF is the first ring edge after the fall and RC0 the first after the
+  // rise. Both edges of rst_n are kept clear of core edges.
+  task automatic core_reset_at_phase(real phase_ns, real length_ns);
+    int index = reset_fall_ns.size();
+    real phase_seen;
+    @(posedge ring_clk);
+    #(phase_ns);
+    @(posedge clk);
+    #0.12;
+
+    check_clear_of_edges("fall");
+    phase_seen = $realtime - ring_edge_ns[ring_edges_seen];
+    probe_feeding = 0;
+    probe_last_edge = 0;
+    lane_script[0].delete();
+    reset_fall_ns.push_back($realtime);
+    reset_first_edge.push_back(ring_edges_seen + 1);
+    pulse_core_reset(length_ns);
+
+    @(posedge rst_n);
+    check_clear_of_edges("rise");
+    reset_release_edge.push_back(ring_edges_seen + 1);
+    stream_release_known = 1;
+    $display("ring_reset: core reset %0d falls %0.2f ns after ring edge %0d and is held %0.0f ns, RF %0d, RC0 %0d",
+             index, phase_seen, reset_first_edge[index] - 1, length_ns, reset_first_edge[index], reset_release_edge[index]);
+  endtask
+
+  function automatic int reset_window_of(int edge_number);
+    foreach (reset_first_edge[k])
+      if (edge_number >= reset_first_edge[k] && edge_number <= reset_release_edge[k] + 1)
+        return k;
+    return -1;
+  endfunction
+
+  // first fall in a time span
+  function automatic int reset_falling_in(real from_ns, real to_ns);
+    foreach (reset_fall_ns[k])
+      if (reset_fall_ns[k] > from_ns && reset_fall_ns[k] <= to_ns)
+        return k;
+    return -1;
+  endfunction
+
+  function automatic string family_text(int family);
+    return $sformatf("write %h:%h", 8'(family_address[family]), 24'(family_data[family]));
+  endfunction
+
+  function automatic void judge_ring_reset();
+    int frames = 0;
+    int refused_in_reset = 0;
+    int first_after_taken = 0;
+    int zero_checks = 0;
+    int taken_delivered = 0;
+    int resends_delivered = 0;
+    int cut_delivered = 0;
+    int cut_lost = 0;
+    real slowest = 0;
+    int run_first [$];
+    int runs_of [int];
+    int first_run_of [int];
+    int previous_reset = -2;
+
+    // a write at every edge
+    foreach (reset_first_edge[k]) begin
+      for (int edge_number = reset_first_edge[k] - 4; edge_number <= reset_release_edge[k] + 6; edge_number++)
+        if (!sampled_at.exists(edge_number))
+          fail($sformatf("bench: no write sampled at ring edge %0d around core reset %0d", edge_number, k));
+    end
+
+    // done bits around each window
+    foreach (attempt_family[attempt]) begin
+      int sample = attempt_sample_edge[attempt];
+      int k = reset_window_of(sample);
+      if (!attempt_replied[attempt]) begin
+        fail($sformatf("%s never came back", family_text(attempt_family[attempt])));
+        continue;
+      end
+      frames++;
+      if (k >= 0) begin
+        if (attempt_done[attempt])
+          fail($sformatf("%s sampled at ring edge %0d (RF+%0d of core reset %0d, window RF to RF+%0d) came back with done 1",
+                         family_text(attempt_family[attempt]), sample, sample - reset_first_edge[k], k,
+                         reset_release_edge[k] + 1 - reset_first_edge[k]));
+        else
+          refused_in_reset++;
+      end
+      foreach (reset_release_edge[r])
+        if (sample == reset_release_edge[r] + 2) begin
+          if (!attempt_done[attempt])
+            fail($sformatf("%s sampled at ring edge %0d (RC0+2 of core reset %0d) came back with done 0",
+                           family_text(attempt_family[attempt]), sample, r));
+          else
+            first_after_taken++;
+        end
+    end
+
+    // runs of one penalty value
+    foreach (sample_penalty[i]) begin
+      int reset_before = -1;
+      foreach (reset_fall_ns[k])
+        if (reset_fall_ns[k] < sample_ns[i])
+          reset_before = k;
+      if (reset_before == previous_reset && sample_penalty[i] == sample_penalty[i - 1])
+        continue;
+
+      // zero after every reset
+      if (reset_before != previous_reset) begin
+        if (sample_penalty[i] != 0)
+          fail($sformatf("the penalty reads %h at the first lookup after %s, expected 0", 24'(sample_penalty[i]),
+                         (reset_before < 0) ? "power-on" : $sformatf("core reset %0d", reset_before)));
+        else if (reset_before >= 0)
+          zero_checks++;
+      end else if (sample_penalty[i] == 0) begin
+        fail($sformatf("the penalty falls to 0 at %0.1f ns without a core reset", sample_ns[i]));
+      end
+      previous_reset = reset_before;
+      if (sample_penalty[i] == 0)
+        continue;
+
+      if (!penalty_family_of.exists(sample_penalty[i])) begin
+        fail($sformatf("the penalty reads %h at %0.1f ns, which no write carried", 24'(sample_penalty[i]), sample_ns[i]));
+        continue;
+      end
+      if (!runs_of.exists(penalty_family_of[sample_penalty[i]])) begin
+        runs_of[penalty_family_of[sample_penalty[i]]] = 0;
+        first_run_of[penalty_family_of[sample_penalty[i]]] = i;
+      end
+      runs_of[penalty_family_of[sample_penalty[i]]]++;
+      run_first.push_back(i);
+    end
+
+    // deliveries of every penalty family
+    foreach (family_address[family]) begin
+      int attempt = family_taken_attempt[family];
+      int runs = runs_of.exists(family) ? runs_of[family] : 0;
+      int first = 0;
+      int sample;
+      real sent_ns;
+      real deadline_ns;
+      int cut;
+
+      if (!family_penalty[family])
+        continue;
+      if (attempt < 0) begin
+        if (runs > 0)
+          fail($sformatf("%s came back with done 0 in all %0d tries but reached the decider at %0.1f ns",
+                         family_text(family), family_refusals[family], sample_ns[first_run_of[family]]));
+        else
+          fail($sformatf("%s was never taken", family_text(family)));
+        continue;
+      end
+
+      // Taken at the edge after its sample and in the decider 12 ring
+      // cycles later. A fall just after that may still hide the lookup.
+      sample = attempt_sample_edge[attempt];
+      if (!ring_edge_ns.exists(sample + 13)) begin
+        fail($sformatf("bench: no time for ring edge %0d", sample + 13));
+        continue;
+      end
+      sent_ns = ring_edge_ns[sample];
+      deadline_ns = ring_edge_ns[sample + 13];
+      cut = reset_falling_in(sent_ns, deadline_ns + 8 * period_ns);
+
+      if (runs > 0) begin
+        first = first_run_of[family];
+        if (sample_ns[first] <= sent_ns)
+          fail($sformatf("%s sampled at ring edge %0d reached the decider at %0.1f ns, before that frame was sent, so a try with done 0 was delivered",
+                         family_text(family), sample, sample_ns[first]));
+        foreach (run_first[r])
+          if (sample_penalty[run_first[r]] == family_data[family] && reset_falling_in(sent_ns, sample_ns[run_first[r]]) >= 0)
+            fail($sformatf("%s sampled at ring edge %0d reached the decider at %0.1f ns, after core reset %0d fell",
+                           family_text(family), sample, sample_ns[run_first[r]], reset_falling_in(sent_ns, sample_ns[run_first[r]])));
+        if (runs > 1)
+          fail($sformatf("%s sampled at ring edge %0d reached the decider %0d times", family_text(family), sample, runs));
+        if ((sample_ns[first] - ring_edge_ns[sample + 1]) / RING_PERIOD_NS > slowest)
+          slowest = (sample_ns[first] - ring_edge_ns[sample + 1]) / RING_PERIOD_NS;
+      end
+
+      if (cut >= 0) begin
+        if (runs > 0)
+          cut_delivered++;
+        else
+          cut_lost++;
+      end else if (runs != 1 || sample_ns[first] > deadline_ns + 2 * period_ns) begin
+        fail($sformatf("%s sampled at ring edge %0d came back with done 1 and did not reach the decider once within 12 ring cycles",
+                       family_text(family), sample));
+      end else begin
+        taken_delivered++;
+        if (family_refusals[family] > 0)
+          resends_delivered++;
+      end
+    end
+
+    $display("ring_reset: %0d write frames checked, %0d with done 0 in a core reset window, %0d taken at RC0+2, %0d probe lookups",
+             frames, refused_in_reset, first_after_taken, sample_penalty.size());
+    $display("ring_reset: %0d penalty writes delivered once (%0d of them resends), %0d taken before a core reset fell (%0d delivered before it, %0d lost)",
+             taken_delivered, resends_delivered, cut_delivered + cut_lost, cut_delivered, cut_lost);
+    $display("ring_reset: slowest delivery seen %0.2f ring cycles after the take, penalty 0 after %0d of %0d core resets",
+             slowest, zero_checks, reset_fall_ns.size());
+
+    // enough of each kind
+    if (frames < 400 || refused_in_reset < 3 * reset_fall_ns.size() || first_after_taken != reset_fall_ns.size())
+      fail($sformatf("too few frames checked: %0d frames, %0d refused in reset windows, %0d taken at RC0+2",
+                     frames, refused_in_reset, first_after_taken));
+    if (resends_delivered < 50 || taken_delivered - resends_delivered < 20 || cut_delivered + cut_lost < reset_fall_ns.size())
+      fail($sformatf("too few deliveries checked: %0d taken, %0d of them resends, %0d taken before a fall",
+                     taken_delivered, resends_delivered, cut_delivered + cut_lost));
+    if (zero_checks != reset_fall_ns.size() || sample_penalty.size() < 10000)
+      fail($sformatf("too few probe checks: penalty 0 after %0d of %0d resets, %0d lookups",
+                     zero_checks, reset_fall_ns.size(), sample_penalty.size()));
+  endfunction
+
+  // A write goes out in every ring cycle from shortly before each core
+  // reset until well after RC0+2. Up to RC0+1 the writes go to the
+  // penalty, and after that to the probe's entries and unread addresses.
+  // Penalty writes that came back with done 0 are sent again once the
+  // probe runs. The fall moves across the ring period, and two resets
+  // are held for several ring periods.
+  task automatic test_ring_reset();
+    real phases [7] = '{0.4, 1.9, 3.4, 4.9, 6.4, 2.6, 5.2};
+    int periods [7] = '{2, 2, 2, 2, 2, 5, 3};
+
+    probe_actions = 1;
+    stream_mode = STREAM_SETUP;
+    repeat (24)
+      @(posedge ring_clk);
+    stream_until_taken(STREAM_RESEND_SETUP);
+    probe_start();
+
+    for (int k = 0; k < 7; k++) begin
+
+      // stream across the reset
+      stream_reset = k;
+      stream_release_known = 0;
+      stream_mode = STREAM_ACROSS;
+      repeat (40 + 3 * k)
+        @(posedge ring_clk);
+      core_reset_at_phase(phases[k], periods[k] * RING_PERIOD_NS);
+      wait_core_up();
+      while (ring_edge < reset_release_edge[k] + 30)
+        tick();
+
+      // probe entries, then penalty resends
+      stream_until_taken(STREAM_RESEND_SETUP);
+      probe_start();
+      run(40);
+      stream_until_taken(STREAM_RESEND_PENALTY);
+      run(edges_for_ring_cycles(16));
+    end
+
+    judge_ring_reset();
+  endtask
+
+  // ------------------------------------------------------------------
 
   initial begin
     int limit_us = 300;
@@ -2222,9 +2721,19 @@
       "sequences": test_sequences();
       "burst": test_burst();
       "wake": test_wake();
-      "resets": test_resets();
+      // The ring write scenario shares this run, since the bench has twelve runs at most.
+      "resets": begin
+        test_ring_reset();
+        stream_mode = STREAM_OFF;
+        probe_feeding = 0;
+        run(edges_for_ring_cycles(16));
+        probe_actions = 0;
+        power_on();
+        test_resets();
+      end
       "transfer": test_transfer();
       "cold": test_cold();
+      "ring_reset": test_ring_reset();
       default: fail({"no run named ", test_name});
     endcase
 
