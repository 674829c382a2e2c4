// Enables of the root clock gates. Each enable is registered on the free clock from the
// state that will need the gated clock at the next edge, and is held for four cycles after
// its last cause, so the gate passes the first edge that needs it and the partition's own
// busy output takes over without a gap.
module rqd_gate_control
  import rqd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_reset_next_n,
  input  logic [LANES-1:0] feed_port_valid,
  input  logic [LANES-1:0] feed_valid,
  input  logic [LANES-1:0][1:0] feed_lane,
  input  logic [LANES-1:0] slice_pending,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_upd_valid,
  input  logic [LANES-1:0] lane_reset_next_n,
  input  logic [LANES-1:0] lane_rst_n,
  input  logic             arbiter_pending,
  input  logic             credit_outstanding,
  input  logic             decider_busy,
  input  logic             config_in_progress,
  input  logic             act_credit,
  output logic [LANES-1:0] lane_enable,
  output logic             decider_enable,
  output logic             top_enable
);

  localparam int GATES = LANES + 2;
  localparam int DECIDER_GATE = LANES;
  localparam int TOP_GATE = LANES + 1;
  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic in_reset;
  logic [GATES-1:0] cause;
  logic [GATES-1:0] enable;
  logic [GATES-1:0][2:0] hold;

  assign in_reset = !core_reset_next_n || !rst_n;

  // causes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cause[lane] = in_reset || slice_pending[lane] || lane_busy[lane] || !lane_reset_next_n[lane] || !lane_rst_n[lane];
      for (int channel = 0; channel < LANES; channel++) begin
        if (feed_valid[channel] && feed_lane[channel] == 2'(lane)) begin
          cause[lane] = 1'b1;
        end
      end
    end
    cause[DECIDER_GATE] = in_reset || (|lane_upd_valid) || arbiter_pending || decider_busy || config_in_progress || act_credit;
    cause[TOP_GATE] = in_reset || (|feed_port_valid) || (|feed_valid) || (|slice_pending) || arbiter_pending || (|lane_upd_valid) || (|lane_busy) || credit_outstanding;
  end

  // enable registers and hold counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '1;
      hold <= {GATES{HOLD_CYCLES}};
    end else begin
      for (int gate = 0; gate < GATES; gate++) begin
        enable[gate] <= cause[gate] || hold[gate] != '0;
        if (cause[gate]) begin
          hold[gate] <= HOLD_CYCLES;
        end else if (hold[gate] != '0) begin
          hold[gate] <= hold[gate] - 3'd1;
        end
      end
    end
  end

  assign lane_enable = enable[LANES-1:0];
  assign decider_enable = enable[DECIDER_GATE];
  assign top_enable = enable[TOP_GATE];

endmodule
