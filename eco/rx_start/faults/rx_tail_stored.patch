deliberate test bug: every valid word counts, as in release 1.0, so when the
receive port becomes ready in the middle of a codeword it stores the rest up
to the next mrx_last as a codeword of its own. The patch changes the
receive-start ECO's RTL patch, and the copy of the sources is made again.

--- a/eco/rx_start/rtl.patch
+++ b/eco/rx_start/rtl.patch
@@ -113,7 +113,7 @@
 +    end
 +  end
 +
-+  assign word_valid = mrx_valid & (open_q | start_q);
++  assign word_valid = mrx_valid;
 +  assign take = word_valid & active;
    assign complete = half_q | mrx_last;
  
