// Change flags and the credit-based update sender. Each accepted message sets the flag of
// its (slot, side) when the quote is valid after it and clears it otherwise. While a credit
// is held, one flagged entry a cycle is picked round-robin, starting after the last one
// sent, and its update word goes to the output register.
module rqd_lane_sender
  import rqd_pkg::*;
#(
  parameter int QUOTES = 2 * SLOTS
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             flag_write,
  input  logic [4:0]                       flag_key,
  input  logic                             flag_value,
  input  logic                             credit_return,
  input  logic [QUOTES-1:0][UPD_WIDTH-1:0] entry,
  output logic                             upd_valid,
  output logic [UPD_WIDTH-1:0]             upd_data,
  output logic                             pending
);

  localparam int COUNT_WIDTH = $clog2(LANE_CREDITS + 1);

  logic [QUOTES-1:0]      flags;
  logic [QUOTES-1:0]      after_last;
  logic [COUNT_WIDTH-1:0] credits;

  // A credit returned in the input register counts for this cycle's pick, so four
  // credits carry one update a cycle over the top's round trip.
  logic credit_available;

  assign credit_available = credits != '0 || credit_return;

  // round-robin pick
  logic [QUOTES-1:0] request;
  logic [QUOTES-1:0] request_after;
  logic [QUOTES-1:0] candidates;
  logic [QUOTES-1:0] grant;
  logic              send;

  assign request = credit_available ? flags : '0;
  assign request_after = request & after_last;
  assign candidates = request_after != '0 ? request_after : request;

  // lowest candidate, through a log-depth prefix OR rather than a ripple chain
  logic [QUOTES-1:0] seen;

  always_comb begin
    seen = candidates;
    for (int step = 0; step < $clog2(QUOTES); step++) begin
      seen = seen | (seen << (1 << step));
    end
  end

  assign grant = candidates & ~(seen << 1);

  assign send = request != '0;

  // update word of the pick
  logic [UPD_WIDTH-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int k = 0; k < QUOTES; k++) begin
      chosen = chosen | (grant[k] ? entry[k] : '0);
    end
  end

  // change flags; a message in the same cycle as the pick wins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flags <= '0;
    end else begin
      for (int k = 0; k < QUOTES; k++) begin
        if (flag_write && flag_key == 5'(k)) begin
          flags[k] <= flag_value;
        end else if (grant[k]) begin
          flags[k] <= 1'b0;
        end
      end
    end
  end

  // entries after the one just sent
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last <= '1;
    end else if (send) begin
      for (int k = 0; k < QUOTES; k++) begin
        after_last[k] <= k > 0 && (grant & ((QUOTES'(1) << k) - 1'b1)) != '0;
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= COUNT_WIDTH'(LANE_CREDITS);
    end else begin
      credits <= credits - COUNT_WIDTH'(send) + COUNT_WIDTH'(credit_return);
    end
  end

  // update register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_valid <= 1'b0;
      upd_data <= '0;
    end else begin
      upd_valid <= send;
      if (send) begin
        upd_data <= chosen;
      end
    end
  end

  assign pending = flags != '0 || credits != COUNT_WIDTH'(LANE_CREDITS) || upd_valid;

endmodule
