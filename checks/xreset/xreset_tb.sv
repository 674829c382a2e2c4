// Four-state reset check of rqd_top: no control output is unknown from the release of its reset
`timescale 1ps / 1fs

module xreset_tb;

  localparam real CLK_HALF = 484.85;
  localparam real RING_HALF = 4000.0;
  localparam real RING_PHASE = 1234.0;
  localparam int LANES = 4;
  localparam int FIRST_ACCEPTED = 133;
  localparam int RING_CARRIED = 5;

  // Both resets fall 1 ns after a ring edge, so a reset of less than 15 ns spans one ring
  // edge and one of 16 ns, the default and the least that the interface allows, spans two.
  localparam real RESET_DELAY = 1000.0;
  real reset_low = 16000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic [LANES-1:0] feed_valid = 'x;
  logic [LANES-1:0][127:0] feed_data = 'x;
  logic act_credit = 1'bx;
  logic ring_in_valid = 1'bx;
  logic [33:0] ring_in_data = 'x;
  logic scan_en = 1'b0;
  logic [12:0] scan_in = '0;

  wire [LANES-1:0] feed_resync;
  wire act_valid;
  wire [95:0] act_data;
  wire ring_out_valid;
  wire [33:0] ring_out_data;
  wire [12:0] scan_out;

  rqd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .feed0_valid    (feed_valid[0]),
    .feed0_data     (feed_data[0]),
    .feed1_valid    (feed_valid[1]),
    .feed1_data     (feed_data[1]),
    .feed2_valid    (feed_valid[2]),
    .feed2_data     (feed_data[2]),
    .feed3_valid    (feed_valid[3]),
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

  // edge counters, -1 from the release of both resets, so that E0 and RE0 count 0
  integer edge_count = -1000000;
  integer ring_edge_count = -1000000;
  logic released = 1'b0;

  always @(posedge clk) begin
    if (released) begin
      edge_count <= edge_count + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (released) begin
      ring_edge_count <= ring_edge_count + 1;
    end
  end

  // control outputs
  localparam int CONTROLS = 6 + 4 * LANES + 4;
  localparam int RING_CONTROL = 5;

  logic [CONTROLS-1:0] control;
  reg [8*40-1:0] control_name [CONTROLS];
  integer x_count [CONTROLS];
  integer first_x_edge [CONTROLS];
  integer checked = 0;

  assign control[3:0] = feed_resync;
  assign control[4] = act_valid;
  assign control[5] = ring_out_valid;
  assign control[6]  = dut.u_lane0.ready;
  assign control[7]  = dut.u_lane0.busy;
  assign control[8]  = dut.u_lane0.upd_valid;
  assign control[9]  = dut.u_lane0.unexpected;
  assign control[10] = dut.u_lane1.ready;
  assign control[11] = dut.u_lane1.busy;
  assign control[12] = dut.u_lane1.upd_valid;
  assign control[13] = dut.u_lane1.unexpected;
  assign control[14] = dut.u_lane2.ready;
  assign control[15] = dut.u_lane2.busy;
  assign control[16] = dut.u_lane2.upd_valid;
  assign control[17] = dut.u_lane2.unexpected;
  assign control[18] = dut.u_lane3.ready;
  assign control[19] = dut.u_lane3.busy;
  assign control[20] = dut.u_lane3.upd_valid;
  assign control[21] = dut.u_lane3.unexpected;
  assign control[22] = dut.u_decider.upd_credit;
  assign control[23] = dut.u_decider.act_valid;
  assign control[24] = dut.u_decider.busy;
  assign control[25] = dut.u_decider.credit_error;

  initial begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      control_name[bit_index] = {"feed_resync[", 8'("0" + bit_index), "]"};
    end
    control_name[4] = "act_valid";
    control_name[5] = "ring_out_valid";
    for (int lane = 0; lane < LANES; lane++) begin
      control_name[6 + 4 * lane] = {"u_lane", 8'("0" + lane), ".ready"};
      control_name[7 + 4 * lane] = {"u_lane", 8'("0" + lane), ".busy"};
      control_name[8 + 4 * lane] = {"u_lane", 8'("0" + lane), ".upd_valid"};
      control_name[9 + 4 * lane] = {"u_lane", 8'("0" + lane), ".unexpected"};
    end
    control_name[22] = "u_decider.upd_credit";
    control_name[23] = "u_decider.act_valid";
    control_name[24] = "u_decider.busy";
    control_name[25] = "u_decider.credit_error";
    for (int index = 0; index < CONTROLS; index++) begin
      x_count[index] = 0;
      first_x_edge[index] = -1;
    end
  end

  // Every control output is sampled as the next edge of its clock will see it, from E0
  // and RE0 on. Between the release and that edge nothing changes, so the sample at E0 or
  // RE0 also stands for the time from the release.
  task automatic sample(input int index, input int count);
    if (count >= 0) begin
      checked = checked + 1;
      if ($isunknown(control[index])) begin
        if (x_count[index] == 0) begin
          first_x_edge[index] = count;
          $display("xreset: %0s is %b at edge %0s+%0d (%0t)", control_name[index], control[index],
                   index == RING_CONTROL ? "RE0" : "E0", count, $realtime);
        end
        x_count[index] = x_count[index] + 1;
      end
    end
  endtask

  // clocks, each sampling just before its rising edge
  initial begin
    forever begin
      #(CLK_HALF);
      if (!clk) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if (index != RING_CONTROL) begin
            sample(index, edge_count + 1);
          end
        end
      end
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_HALF);
      if (!ring_clk) begin
        sample(RING_CONTROL, ring_edge_count + 1);
      end
      ring_clk = ~ring_clk;
    end
  end

  // traffic seen at the ports
  integer actions = 0;
  integer frames_out = 0;

  always @(posedge clk) begin
    if (act_valid === 1'b1 && edge_count > 0) begin
      actions = actions + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_edge_count > 0) begin
      frames_out = frames_out + 1;
    end
  end

  // feed message fields: quantity, handle, level, side, instrument, type, own
  function automatic logic [127:0] message(input int kind, input int instrument, input int side,
                                           input int level, input int handle, input int quantity,
                                           input int own);
    logic [127:0] word;
    word = '0;
    word[19:0] = quantity;
    word[28:20] = handle;
    word[31:29] = level;
    word[32] = side;
    word[38:33] = instrument;
    word[41:39] = kind;
    word[42] = own;
    return word;
  endfunction

  task automatic send_all(input logic [LANES-1:0][127:0] words);
    @(posedge clk);
    #1;
    feed_valid = '1;
    feed_data = words;
    @(posedge clk);
    #1;
    feed_valid = '0;
    feed_data = '0;
  endtask

  task automatic send_frame(input logic [33:0] frame);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  localparam int ADD = 0;
  localparam int EXECUTE = 1;

  initial begin
    logic [LANES-1:0][127:0] words;
    integer failed;

    $timeformat(-9, 3, " ns", 0);

    // Registers, resets and inputs hold X from the start, with both clocks running, so
    // nothing is flushed before the reset. Both resets are then held low together and
    // released between clock edges, and the inputs go quiet at the release.
    void'($value$plusargs("reset_low=%f", reset_low));
    repeat (3) @(posedge ring_clk);
    #(RESET_DELAY);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_low);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    feed_valid = '0;
    feed_data = '0;
    act_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    released = 1'b1;
    edge_count = -1;
    ring_edge_count = -1;
    $display("xreset: both resets low for %0.3f ns, released at %0t", reset_low / 1000.0, $realtime);

    // quiet feed until every lane is ready
    wait (edge_count == FIRST_ACCEPTED + 2);
    $display("xreset: quiet phase done after edge E0+%0d", edge_count);

    // credits for order entry, then a few messages on every channel, one lane each
    @(posedge clk);
    #1;
    act_credit = 1'b1;
    repeat (16) @(posedge clk);
    #1;
    act_credit = 1'b0;

    for (int channel = 0; channel < LANES; channel++) begin
      words[channel] = message(ADD, 16 * channel + 2, 0, 3, 10, 500, 0);
    end
    send_all(words);
    for (int channel = 0; channel < LANES; channel++) begin
      words[channel] = message(ADD, 16 * ((channel + 1) % LANES) + 2, 0, 3, 11, 100, 1);
    end
    send_all(words);
    for (int channel = 0; channel < LANES; channel++) begin
      words[channel] = message(EXECUTE, 16 * ((channel + 2) % LANES) + 2, 0, 3, 10, 200, 0);
    end
    send_all(words);

    // ring: a configuration write, a status read and a read below 0x80
    wait (ring_edge_count >= RING_CARRIED);
    send_frame({1'b1, 1'b0, 8'h40, 24'd1000});
    send_frame({1'b0, 1'b0, 8'h80, 24'd0});
    send_frame({1'b0, 1'b0, 8'h05, 24'd0});

    repeat (60) @(posedge clk);
    repeat (4) @(posedge ring_clk);

    // summary
    failed = 0;
    $display("xreset: %0d samples checked, %0d actions and %0d ring frames seen", checked, actions,
             frames_out);
    $display("xreset: %-24s %-8s %s", "signal", "X or Z", "first at");
    for (int index = 0; index < CONTROLS; index++) begin
      if (x_count[index] == 0) begin
        $display("xreset: %-24s %-8d -", control_name[index], x_count[index]);
      end else begin
        $display("xreset: %-24s %-8d %0s+%0d", control_name[index], x_count[index],
                 index == RING_CONTROL ? "RE0" : "E0", first_x_edge[index]);
        failed = failed + 1;
      end
    end
    if (actions == 0 || frames_out == 0) begin
      $display("xreset: the traffic phase produced no action or no ring frame");
      failed = failed + 1;
    end
    if (failed == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
    end
    $finish;
  end

endmodule
