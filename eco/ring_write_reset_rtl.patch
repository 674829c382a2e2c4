Ring write in core reset: the configuration node takes a write only while its link reset is high.
--- a/rtl/rqd_ring_node_config.sv
+++ b/rtl/rqd_ring_node_config.sv
@@ -1,6 +1,8 @@
 // Ring configuration node: takes a write to the decider's tables when idle and hands it
 // to the core by a four-phase request and acknowledge. Address and data stay held from
-// the request until the acknowledge has fallen again.
+// the request until the acknowledge has fallen again. While the link reset is low (the
+// core in reset as the ring sees it) no write is taken, so the host sees done 0 and sends
+// the write again.
 module rqd_ring_node_config
   import rqd_pkg::*;
 (
@@ -32,7 +34,8 @@
              && in_frame[RING_WRITE_BIT]
              && !in_frame[RING_DONE_BIT]
              && !in_frame[RING_ADDR_LSB+7]
-             && idle;
+             && idle
+             && link_rst_n;
 
   // frame register
   always_ff @(posedge clk) begin
