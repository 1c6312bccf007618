deliberate test bug: every valid word counts, as in release 1.0, so when the
receive port becomes ready in the middle of a codeword it stores the rest up
to the next mrx_last as a codeword of its own.

diff --git a/rtl/frm_rx_port.sv b/rtl/frm_rx_port.sv
index 41d4fa6..16f2539 100644
--- a/rtl/frm_rx_port.sv
+++ b/rtl/frm_rx_port.sv
@@ -63,7 +63,7 @@ module frm_rx_port (
     end
   end
 
-  assign word_valid = mrx_valid & (open_q | start_q);
+  assign word_valid = mrx_valid;
   assign take = word_valid & active;
   assign complete = half_q | mrx_last;
 
