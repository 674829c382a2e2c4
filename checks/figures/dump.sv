`timescale 1ns / 1ps

// Value dump of the design from a given time, bound into the testbench
module figures_dump;
  string file;
  real from_ns;

  initial begin
    if ($value$plusargs("figures_vcd=%s", file) && $value$plusargs("figures_from_ns=%f", from_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, rqd_tb.dut);
    end
  end
endmodule

bind rqd_tb figures_dump dump ();
