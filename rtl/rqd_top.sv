// Sensa-RQD top level: feed registers, crossbar, update arbiter, register ring, resets and
// the root clock gates around four lanes and the decider. Every port is registered here or
// in a partition, so no path runs combinationally from an input to an output.
module rqd_top
  import rqd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  feed0_valid,
  input  logic [FEED_WIDTH-1:0] feed0_data,
  input  logic                  feed1_valid,
  input  logic [FEED_WIDTH-1:0] feed1_data,
  input  logic                  feed2_valid,
  input  logic [FEED_WIDTH-1:0] feed2_data,
  input  logic                  feed3_valid,
  input  logic [FEED_WIDTH-1:0] feed3_data,
  output logic [LANES-1:0]      feed_resync,
  output logic                  act_valid,
  output logic [ACT_WIDTH-1:0]  act_data,
  input  logic                  act_credit,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int KEPT_WIDTH = FEED_OWN_BIT + 1;
  localparam int LANE_STATUS_WIDTH = 35;
  localparam int STATUS_WIDTH = LANES * LANE_STATUS_WIDTH + 1;

  // resets
  logic core_reset_next_n;
  logic core_reset_n;
  logic core_link_reset_n;
  logic ring_reset_n;
  logic ring_link_reset_n;
  logic ring_live;

  rqd_reset_control u_reset_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_reset_next_n (core_reset_next_n),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .ring_reset_n      (ring_reset_n),
    .ring_link_reset_n (ring_link_reset_n),
    .ring_live         (ring_live)
  );

  // root clock gates
  logic [LANES-1:0] lane_enable;
  logic decider_enable;
  logic top_enable;
  logic [LANES-1:0] lane_clk;
  logic decider_clk;
  logic top_clk;

  rqd_clock_gate u_lane_gate0 (
    .clk         (clk),
    .enable      (lane_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  rqd_clock_gate u_lane_gate1 (
    .clk         (clk),
    .enable      (lane_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  rqd_clock_gate u_lane_gate2 (
    .clk         (clk),
    .enable      (lane_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[2])
  );

  rqd_clock_gate u_lane_gate3 (
    .clk         (clk),
    .enable      (lane_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[3])
  );

  rqd_clock_gate u_decider_gate (
    .clk         (clk),
    .enable      (decider_enable),
    .test_enable (scan_en),
    .gated_clk   (decider_clk)
  );

  rqd_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_enable),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  // feed input registers
  logic [LANES-1:0] feed_port_valid;
  logic [LANES-1:0] feed_valid;
  logic [LANES-1:0][KEPT_WIDTH-1:0] feed_data;
  logic [LANES-1:0][1:0] feed_lane;

  assign feed_port_valid = {feed3_valid, feed2_valid, feed1_valid, feed0_valid};

  rqd_feed_input u_feed0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .port_valid (feed0_valid),
    .port_data  (feed0_data),
    .feed_valid (feed_valid[0]),
    .feed_data  (feed_data[0])
  );

  rqd_feed_input u_feed1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .port_valid (feed1_valid),
    .port_data  (feed1_data),
    .feed_valid (feed_valid[1]),
    .feed_data  (feed_data[1])
  );

  rqd_feed_input u_feed2 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .port_valid (feed2_valid),
    .port_data  (feed2_data),
    .feed_valid (feed_valid[2]),
    .feed_data  (feed_data[2])
  );

  rqd_feed_input u_feed3 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .port_valid (feed3_valid),
    .port_data  (feed3_data),
    .feed_valid (feed_valid[3]),
    .feed_data  (feed_data[3])
  );

  always_comb begin
    for (int channel = 0; channel < LANES; channel++) begin
      feed_lane[channel] = feed_data[channel][FEED_LANE_LSB +: 2];
    end
  end

  // lane-side signals
  logic [LANES-1:0] msg_valid;
  logic [LANES-1:0][MSG_WIDTH-1:0] msg_data;
  logic [LANES-1:0] lane_upd_valid;
  logic [LANES-1:0][UPD_WIDTH-1:0] lane_upd_data;
  logic [LANES-1:0] lane_upd_credit;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_unexpected;
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_reset_next_n;

  logic [LANES-1:0][2:0] drop_count;
  logic [LANES-1:0] overflow;
  logic [LANES-1:0] resync_done;
  logic [LANES-1:0] slice_pending;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] resync_wait;
  logic [LANES-1:0] resync_armed;
  logic [LANES-1:0] overflow_flag;
  logic [LANES-1:0][15:0] dropped;
  logic [LANES-1:0][15:0] unexpected;
  logic [LANES-1:0][LANE_STATUS_WIDTH-1:0] lane_status;

  // crossbar slices and lane control
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_path
    rqd_crossbar_slice #(
      .LANE (2'(lane))
    ) u_slice (
      .clk          (top_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .feed_valid   (feed_valid),
      .feed_data    (feed_data),
      .lane_ready   (ready[lane]),
      .resync_wait  (resync_wait[lane]),
      .resync_armed (resync_armed[lane]),
      .msg_valid    (msg_valid[lane]),
      .msg_data     (msg_data[lane]),
      .drop_count   (drop_count[lane]),
      .overflow     (overflow[lane]),
      .resync_done  (resync_done[lane]),
      .pending      (slice_pending[lane])
    );

    rqd_replay_control u_replay (
      .clk               (clk),
      .rst_n             (core_reset_n),
      .core_reset_next_n (core_reset_next_n),
      .lane_ready        (lane_ready[lane]),
      .lane_unexpected   (lane_unexpected[lane]),
      .drop_count        (drop_count[lane]),
      .overflow          (overflow[lane]),
      .resync_done       (resync_done[lane]),
      .lane_rst_n        (lane_rst_n[lane]),
      .lane_reset_next_n (lane_reset_next_n[lane]),
      .ready             (ready[lane]),
      .resync_wait       (resync_wait[lane]),
      .resync_armed      (resync_armed[lane]),
      .overflow_flag     (overflow_flag[lane]),
      .dropped           (dropped[lane]),
      .unexpected        (unexpected[lane])
    );

    assign lane_status[lane] = {unexpected[lane], ready[lane], resync_wait[lane], overflow_flag[lane], dropped[lane]};
  end

  assign feed_resync = resync_wait;

  // update arbiter
  logic decider_upd_valid;
  logic [UPD_LANE_WIDTH-1:0] decider_upd_data;
  logic decider_upd_credit;
  logic arbiter_pending;
  logic credit_outstanding;

  rqd_update_arbiter u_arbiter (
    .clk                (top_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .upd_valid          (lane_upd_valid),
    .upd_data           (lane_upd_data),
    .discard            (resync_wait),
    .flush              (overflow),
    .upd_credit         (lane_upd_credit),
    .decider_credit     (decider_upd_credit),
    .out_valid          (decider_upd_valid),
    .out_data           (decider_upd_data),
    .pending            (arbiter_pending),
    .credit_outstanding (credit_outstanding)
  );

  // action credit register
  logic act_credit_sampled;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      act_credit_sampled <= 1'b0;
    end else begin
      act_credit_sampled <= act_credit;
    end
  end

  // ring and its core-side handshakes
  logic write_request;
  logic [CFG_ADDR_WIDTH-1:0] write_address;
  logic [CFG_DATA_WIDTH-1:0] write_data;
  logic write_ack;
  logic cfg_valid;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [CFG_DATA_WIDTH-1:0] cfg_data;
  logic config_in_progress;
  logic snapshot_request;
  logic snapshot_ack;
  logic [STATUS_WIDTH-1:0] snapshot;
  logic credit_error;

  rqd_ring #(
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .ring_link_reset_n (ring_link_reset_n),
    .ring_live         (ring_live),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_ack         (write_ack),
    .snapshot_request  (snapshot_request),
    .snapshot_ack      (snapshot_ack),
    .snapshot          (snapshot)
  );

  rqd_config_port u_config_port (
    .clk           (clk),
    .rst_n         (core_link_reset_n),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ack     (write_ack),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .in_progress   (config_in_progress)
  );

  rqd_status #(
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_status (
    .clk              (clk),
    .rst_n            (core_link_reset_n),
    .snapshot_request (snapshot_request),
    .status           ({credit_error, lane_status}),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // gate enables
  logic decider_busy;

  rqd_gate_control u_gate_control (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .core_reset_next_n  (core_reset_next_n),
    .feed_port_valid    (feed_port_valid),
    .feed_valid         (feed_valid),
    .feed_lane          (feed_lane),
    .slice_pending      (slice_pending),
    .lane_busy          (lane_busy),
    .lane_upd_valid     (lane_upd_valid),
    .lane_reset_next_n  (lane_reset_next_n),
    .lane_rst_n         (lane_rst_n),
    .arbiter_pending    (arbiter_pending),
    .credit_outstanding (credit_outstanding),
    .decider_busy       (decider_busy),
    .config_in_progress (config_in_progress),
    .act_credit         (act_credit),
    .lane_enable        (lane_enable),
    .decider_enable     (decider_enable),
    .top_enable         (top_enable)
  );

  // partitions
  rqd_lane u_lane0 (
    .clk        (lane_clk[0]),
    .rst_n      (lane_rst_n[0]),
    .msg_valid  (msg_valid[0]),
    .msg_data   (msg_data[0]),
    .upd_valid  (lane_upd_valid[0]),
    .upd_data   (lane_upd_data[0]),
    .upd_credit (lane_upd_credit[0]),
    .ready      (lane_ready[0]),
    .busy       (lane_busy[0]),
    .unexpected (lane_unexpected[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  rqd_lane u_lane1 (
    .clk        (lane_clk[1]),
    .rst_n      (lane_rst_n[1]),
    .msg_valid  (msg_valid[1]),
    .msg_data   (msg_data[1]),
    .upd_valid  (lane_upd_valid[1]),
    .upd_data   (lane_upd_data[1]),
    .upd_credit (lane_upd_credit[1]),
    .ready      (lane_ready[1]),
    .busy       (lane_busy[1]),
    .unexpected (lane_unexpected[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  rqd_lane u_lane2 (
    .clk        (lane_clk[2]),
    .rst_n      (lane_rst_n[2]),
    .msg_valid  (msg_valid[2]),
    .msg_data   (msg_data[2]),
    .upd_valid  (lane_upd_valid[2]),
    .upd_data   (lane_upd_data[2]),
    .upd_credit (lane_upd_credit[2]),
    .ready      (lane_ready[2]),
    .busy       (lane_busy[2]),
    .unexpected (lane_unexpected[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  rqd_lane u_lane3 (
    .clk        (lane_clk[3]),
    .rst_n      (lane_rst_n[3]),
    .msg_valid  (msg_valid[3]),
    .msg_data   (msg_data[3]),
    .upd_valid  (lane_upd_valid[3]),
    .upd_data   (lane_upd_data[3]),
    .upd_credit (lane_upd_credit[3]),
    .ready      (lane_ready[3]),
    .busy       (lane_busy[3]),
    .unexpected (lane_unexpected[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  rqd_decider u_decider (
    .clk          (decider_clk),
    .rst_n        (core_reset_n),
    .upd_valid    (decider_upd_valid),
    .upd_data     (decider_upd_data),
    .upd_credit   (decider_upd_credit),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .act_valid    (act_valid),
    .act_data     (act_data),
    .act_credit   (act_credit_sampled),
    .busy         (decider_busy),
    .credit_error (credit_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  // The top's own chains are stitched after synthesis.
  logic unused_scan;
  assign unused_scan = ^scan_in[12:10];
  assign scan_out[12:10] = '0;

endmodule
