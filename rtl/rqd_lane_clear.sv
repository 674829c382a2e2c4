// SRAM clear after reset, one word a cycle, then ready
module rqd_lane_clear (
  input  logic       clk,
  input  logic       reset_n,
  output logic       clear_write,
  output logic [6:0] clear_address,
  output logic       clearing,
  output logic       ready
);

  // The counter is reset rather than left to run through reset, so the clear reaches
  // every word from an unknown start.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
      end
      if (clearing && clear_address == '1) begin
        clearing <= 1'b0;
      end
      ready <= !clearing;
    end
  end

  assign clear_write = reset_n && clearing;

endmodule
