deliberate test bug: the receive overflow count is cleared with the receive
port, by rst_rx_n, SOFT_RESET_RX and the loss reset, so a step that clk_sys
has not yet seen is lost, or the jump back to zero counts as a step. The
patch changes the overflow ECO's RTL patch, and the copy of the sources is
made again.

--- a/eco/rx_overflow/rtl.patch
+++ b/eco/rx_overflow/rtl.patch
@@ -259,7 +259,7 @@
      .clk_rx          (clk_rx),
      .rx_rst_n        (rx_rst_n),
      .start_rst_n     (rx_port_rst_n),
-+    .counter_rst_n   (sys_rx_rst_n),
++    .counter_rst_n   (rx_rst_n),
      .active          (rx_active),
      .mrx_data        (mrx_data),
      .mrx_valid       (mrx_valid),
