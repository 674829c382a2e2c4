// Replay control and status counters of one lane.
// A drop on a full slice sets the overflow flag and the replay wait, and holds the lane in
// reset for four cycles. The wait ends with the first sync message seen after the lane's
// ready has fallen and risen again.
module rqd_replay_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_next_n,
  input  logic        lane_ready,
  input  logic        lane_unexpected,
  input  logic [2:0]  drop_count,
  input  logic        overflow,
  input  logic        resync_done,
  output logic        lane_rst_n,
  output logic        lane_reset_next_n,
  output logic        ready,
  output logic        resync_wait,
  output logic        resync_armed,
  output logic        overflow_flag,
  output logic [15:0] dropped,
  output logic [15:0] unexpected
);

  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic [1:0] hold;
  logic [16:0] dropped_sum;

  // lane reset register
  assign lane_reset_next_n = core_reset_next_n && !overflow && hold == '0;

  always_ff @(posedge clk) begin
    lane_rst_n <= lane_reset_next_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (overflow) begin
      hold <= HOLD_CYCLES;
    end else if (hold != '0) begin
      hold <= hold - 2'd1;
    end
  end

  // ready sample and replay wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      resync_wait <= 1'b0;
      resync_armed <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      ready <= lane_ready;
      if (overflow) begin
        resync_wait <= 1'b1;
        resync_armed <= 1'b0;
        overflow_flag <= 1'b1;
      end else begin
        if (resync_done) begin
          resync_wait <= 1'b0;
        end
        if (!ready) begin
          resync_armed <= 1'b1;
        end
      end
    end
  end

  // saturating counters
  assign dropped_sum = {1'b0, dropped} + 17'(drop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      unexpected <= '0;
    end else begin
      dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      if (lane_unexpected && unexpected != 16'hffff) begin
        unexpected <= unexpected + 16'd1;
      end
    end
  end

endmodule
