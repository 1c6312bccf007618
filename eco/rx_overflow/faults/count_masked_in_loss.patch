deliberate test bug: the clk_sys side drops the overflow pulses while a
declared clk_rx loss is pending, as it holds the write pointers then, so a
codeword that meets the still full descriptor FIFO after clk_rx has come
back, before the loss reset, is never counted. The patch changes the
overflow ECO's RTL patch, and the copy of the sources is made again.

--- a/eco/rx_overflow/rtl.patch
+++ b/eco/rx_overflow/rtl.patch
@@ -209,7 +209,7 @@
        cnt_codewords_q <= counted;
        cnt_bad_codewords_q <= counted & (head_bad | start_partial);
 -      cnt_overflow_q <= overflow_any;
-+      cnt_overflow_q <= overflow_step;
++      cnt_overflow_q <= overflow_step & !lost;
      end
    end
  
