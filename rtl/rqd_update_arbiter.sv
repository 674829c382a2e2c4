// Update arbiter between the lanes and the decider.
// Each lane has a four-entry buffer run by credits, and an update that meets an empty
// buffer can be picked in the cycle it arrives. One update a cycle is picked round-robin
// from the lane after the last one picked, whenever a decider credit is held.
module rqd_update_arbiter
  import rqd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [LANES-1:0]                upd_valid,
  input  logic [LANES-1:0][UPD_WIDTH-1:0] upd_data,
  input  logic [LANES-1:0]                discard,
  input  logic [LANES-1:0]                flush,
  output logic [LANES-1:0]                upd_credit,
  input  logic                            decider_credit,
  output logic                            out_valid,
  output logic [UPD_LANE_WIDTH-1:0]       out_data,
  output logic                            pending,
  output logic                            credit_outstanding
);

  localparam int BUFFER_DEPTH = LANE_CREDITS;
  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(DECIDER_CREDITS + 1);

  logic [UPD_WIDTH-1:0] buffer [LANES][BUFFER_DEPTH];
  logic [LANES-1:0][POINTER_WIDTH-1:0] read_pointer;
  logic [LANES-1:0][POINTER_WIDTH-1:0] write_pointer;
  logic [LANES-1:0][POINTER_WIDTH:0] buffer_count;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [1:0] last_lane;

  logic [LANES-1:0] incoming;
  logic [LANES-1:0] stored;
  logic [LANES-1:0] request;
  logic [LANES-1:0][UPD_WIDTH-1:0] head;
  logic [LANES-1:0] grant;
  logic [1:0] grant_lane;
  logic [1:0] candidate;
  logic found;
  logic credit_available;
  logic pick;
  logic [UPD_WIDTH-1:0] picked;

  // requests
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane] = upd_valid[lane] && !discard[lane];
      stored[lane] = buffer_count[lane] != '0;
      request[lane] = stored[lane] || incoming[lane];
      head[lane] = stored[lane] ? buffer[lane][read_pointer[lane]] : upd_data[lane];
    end
  end

  // round-robin pick
  assign credit_available = credits != '0 || decider_credit;

  always_comb begin
    grant = '0;
    found = 1'b0;
    grant_lane = last_lane;
    candidate = last_lane;
    for (int offset = 1; offset <= LANES; offset++) begin
      candidate = last_lane + 2'(offset);
      if (request[candidate] && !found) begin
        found = 1'b1;
        grant[candidate] = credit_available;
        grant_lane = candidate;
      end
    end
  end

  assign pick = grant != '0;

  always_comb begin
    picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        picked = picked | head[lane];
      end
    end
  end

  // output register and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last_lane <= '0;
      credits <= CREDIT_WIDTH'(DECIDER_CREDITS);
      upd_credit <= '0;
    end else begin
      out_valid <= pick;
      if (pick) begin
        last_lane <= grant_lane;
      end
      credits <= credits - CREDIT_WIDTH'(pick) + CREDIT_WIDTH'(decider_credit);
      upd_credit <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      out_data <= {grant_lane, picked};
    end
  end

  // per-lane buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    logic bypass;
    logic pop;
    logic push;

    assign bypass = grant[lane] && !stored[lane];
    assign pop = grant[lane] && stored[lane];
    assign push = incoming[lane] && !bypass;

    always_ff @(posedge clk) begin
      if (!rst_n || flush[lane]) begin
        read_pointer[lane] <= '0;
        write_pointer[lane] <= '0;
        buffer_count[lane] <= '0;
      end else begin
        if (push) begin
          write_pointer[lane] <= write_pointer[lane] + 1'b1;
        end
        if (pop) begin
          read_pointer[lane] <= read_pointer[lane] + 1'b1;
        end
        buffer_count[lane] <= buffer_count[lane] + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
      end
    end

    // One write gate per entry takes the place of the hold multiplexer.
    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      logic write_enable;
      logic write_clk;
      logic [UPD_WIDTH-1:0] word;

      assign write_enable = push && write_pointer[lane] == POINTER_WIDTH'(entry);

      rqd_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        word <= upd_data[lane];
      end

      assign buffer[lane][entry] = word;
    end
  end

  assign pending = out_valid || pick || (|incoming) || (|stored);
  assign credit_outstanding = credits != CREDIT_WIDTH'(DECIDER_CREDITS);

endmodule
