diff --git a/rtl/pbuf.sv b/rtl/pbuf.sv
index 0af516e..7a21447 100644
--- a/rtl/pbuf.sv
+++ b/rtl/pbuf.sv
@@ -77,9 +77,10 @@ module pbuf #(
     );
 
     // The ring reset seen from the core clears packet_open at power-up
+    // The core takes the ring node's own reset, so that a ring_rst_n pulse that the ring node misses changes nothing.
     pbuf_sync #(.WIDTH(1)) u_ring_reset_core (
         .clk      (clk),
-        .data_in  (ring_rst_n),
+        .data_in  (!ring_reset),
         .data_out (ring_reset_n_core)
     );
 
