// Update buffer, action credits and update credit return
// An update in the input register goes straight into the pipeline when the buffer is
// empty and an action credit is held; otherwise it joins the four-entry buffer, which
// is drained oldest first, one update a cycle, while action credits last. Every update
// taken into the pipeline spends one action credit and returns one update credit.
module rqd_decider_intake
  import rqd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [UPD_LANE_WIDTH-1:0] in_data,
  input  logic                      grant,
  output logic                      take,
  output logic [UPD_LANE_WIDTH-1:0] take_data,
  output logic                      waiting_next,
  output logic                      upd_credit,
  output logic                      credit_error
);

  localparam int DEPTH = DECIDER_CREDITS;

  logic [DEPTH-1:0][UPD_LANE_WIDTH-1:0] entries;
  logic [2:0]                           count;
  logic [2:0]                           count_next;
  logic [4:0]                           credits;
  logic                                 pop;
  logic                                 push;
  logic [2:0]                           write_index;
  logic [4:0]                           credits_next;
  logic                                 credits_full;
  logic                                 grant_counted;
  logic                                 waiting;
  logic                                 credit_held;

  // take decision
  // The buffer and credit states are kept as flags beside the counts, so the wide
  // source select does not wait for a compare.
  assign take = credit_held && (waiting || in_valid);
  assign take_data = waiting ? entries[0] : in_data;

  // buffer, oldest at entry 0
  assign pop = take && waiting;
  assign push = in_valid && !(take && !waiting);
  assign write_index = count - {2'b00, pop};
  assign count_next = count + {2'b00, push} - {2'b00, pop};
  assign waiting_next = count_next != 3'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == 3'(i)) begin
        entries[i] <= in_data;
      end else if (pop && i < DEPTH - 1) begin
        entries[i] <= entries[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      waiting <= 1'b0;
    end else begin
      count <= count_next;
      waiting <= waiting_next;
    end
  end

  // action credits
  // A grant at the maximum still counts when a credit is spent in the same cycle.
  assign credits_full = credits == 5'(ACTION_CREDITS_MAX);
  assign grant_counted = grant && (!credits_full || take);
  assign credits_next = credits + {4'd0, grant_counted} - {4'd0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      credit_held <= 1'b0;
      credit_error <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_held <= credits_next != 5'd0;
      credit_error <= credit_error || (grant && !grant_counted);
    end
  end

  // update credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_credit <= 1'b0;
    end else begin
      upd_credit <= take;
    end
  end

endmodule
