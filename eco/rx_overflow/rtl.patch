Release 1.2, receive overflow ECO: the RTL change, for patch -p1 on a copy of
release 1.1's sources (scripts/eco_sources.sh).

diff --git a/rtl/eyrie_frm.sv b/rtl/eyrie_frm.sv
index e99f2d0..56cbd4d 100644
--- a/rtl/eyrie_frm.sv
+++ b/rtl/eyrie_frm.sv
@@ -90,6 +90,7 @@ module eyrie_frm (
   logic tx_port_rst_n;
   logic rx_rst_n;
   logic rx_port_rst_n;
+  logic sys_rx_rst_n;
 
   // clock status and stop handshakes
   logic tx_clock_active;
@@ -154,6 +155,7 @@ module eyrie_frm (
     .tx_port_rst_n   (tx_port_rst_n),
     .rx_rst_n        (rx_rst_n),
     .rx_port_rst_n   (rx_port_rst_n),
+    .sys_rx_rst_n    (sys_rx_rst_n),
     .tx_clock_active (tx_clock_active),
     .rx_clock_active (rx_clock_active),
     .rx_clock_lost   (rx_clock_lost),
@@ -266,6 +268,7 @@ module eyrie_frm (
     .clk_rx                (clk_rx_root),
     .rx_rst_n              (rx_rst_n),
     .rx_port_rst_n         (rx_port_rst_n),
+    .sys_rx_rst_n          (sys_rx_rst_n),
     .test_mode             (test_mode),
     .scan_en               (scan_en),
     .mrx_data              (mrx_data),
diff --git a/rtl/frm_clkrst.sv b/rtl/frm_clkrst.sv
index 39a73a1..212db88 100644
--- a/rtl/frm_clkrst.sv
+++ b/rtl/frm_clkrst.sv
@@ -28,6 +28,7 @@ module frm_clkrst (
   output logic tx_port_rst_n,
   output logic rx_rst_n,
   output logic rx_port_rst_n,
+  output logic sys_rx_rst_n,
   output logic tx_clock_active,
   output logic rx_clock_active,
   output logic rx_clock_lost,
@@ -232,4 +233,15 @@ module frm_clkrst (
     .rst_n_out (rx_rst_n)
   );
 
+  // The clk_sys reset in clk_rx, for the receive overflow count alone. The
+  // port takes no word while it releases, because its ready flag, cleared
+  // during the reset, rises in clk_sys two cycles after this reset ends and
+  // then passes a synchronizer as long as this one.
+  frm_reset_sync #(.STAGES(2)) u_sys_rx_reset (
+    .clk       (clk_rx_root),
+    .rst_n_in  (sys_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (sys_rx_rst_n)
+  );
+
 endmodule
diff --git a/rtl/frm_rx_buffer.sv b/rtl/frm_rx_buffer.sv
index a3806a1..1cecf8d 100644
--- a/rtl/frm_rx_buffer.sv
+++ b/rtl/frm_rx_buffer.sv
@@ -7,6 +7,7 @@
 module frm_rx_buffer (
   input  logic        clk_rx,
   input  logic        rx_rst_n,
+  input  logic        sys_rx_rst_n,
   input  logic        clk_sys,
   input  logic        sys_rst_n,
   input  logic        test_mode,
@@ -18,7 +19,7 @@ module frm_rx_buffer (
   input  logic        desc_valid,
   input  logic [7:0]  desc_length,
   input  logic        desc_bad,
-  input  logic [8:0]  desc_overflow,
+  input  logic [1:0]  overflow_gray,
   output logic        buffer_full,
   output logic        descriptor_full,
 
@@ -64,6 +65,13 @@ module frm_rx_buffer (
 
   // ---------------------------------------------------------------- clk_rx
 
+  // A clk_sys reset clears this side too, at once and through its own
+  // synchronizer, because with clk_rx stopped the ready flag cannot fall and
+  // the old write pointers would be read again after the reset.
+  logic       rx_side_rst_n;
+
+  assign rx_side_rst_n = rx_rst_n & sys_rx_rst_n;
+
   logic       sys_ready_q;
   logic [9:0] read_gray_q;
   logic [4:0] desc_read_gray_q;
@@ -72,21 +80,21 @@ module frm_rx_buffer (
 
   frm_sync #(.WIDTH(1)) u_ready_sync (
     .clk      (clk_rx),
-    .rst_n    (rx_rst_n),
+    .rst_n    (rx_side_rst_n),
     .async_in (sys_ready_q),
     .sync_out (rx_active)
   );
 
   frm_sync #(.WIDTH(10)) u_read_sync (
     .clk      (clk_rx),
-    .rst_n    (rx_rst_n),
+    .rst_n    (rx_side_rst_n),
     .async_in (read_gray_q),
     .sync_out (read_gray_rx)
   );
 
   frm_sync #(.WIDTH(5)) u_desc_read_sync (
     .clk      (clk_rx),
-    .rst_n    (rx_rst_n),
+    .rst_n    (rx_side_rst_n),
     .async_in (desc_read_gray_q),
     .sync_out (desc_read_gray_rx)
   );
@@ -98,8 +106,8 @@ module frm_rx_buffer (
   logic [4:0] desc_write_pointer_q;
   logic [4:0] desc_write_gray_q;
 
-  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
-    if (!rx_rst_n) begin
+  always_ff @(posedge clk_rx or negedge rx_side_rst_n) begin
+    if (!rx_side_rst_n) begin
       write_pointer_q <= '0;
       write_gray_q <= '0;
       desc_write_pointer_q <= '0;
@@ -134,13 +142,11 @@ module frm_rx_buffer (
   // descriptor FIFO, read across on clk_sys once its pointer has crossed
   logic [7:0] desc_length_mem [16];
   logic       desc_bad_mem [16];
-  logic [8:0] desc_overflow_mem [16];
 
   always_ff @(posedge clk_rx) begin
     if (desc_valid) begin
       desc_length_mem[desc_write_pointer_q[3:0]] <= desc_length;
       desc_bad_mem[desc_write_pointer_q[3:0]] <= desc_bad;
-      desc_overflow_mem[desc_write_pointer_q[3:0]] <= desc_overflow;
     end
   end
 
@@ -238,11 +244,9 @@ module frm_rx_buffer (
   logic       finish;
   logic [7:0] head_length;
   logic       head_bad;
-  logic [8:0] head_overflow;
 
   assign head_length = desc_length_mem[desc_read_pointer_q[3:0]];
   assign head_bad = desc_bad_mem[desc_read_pointer_q[3:0]];
-  assign head_overflow = desc_overflow_mem[desc_read_pointer_q[3:0]];
 
   assign desc_ready = desc_write_seen_q != desc_read_pointer_q;
   assign start_released = !reading_q & desc_ready;
@@ -344,31 +348,48 @@ module frm_rx_buffer (
   assign read_valid = requested_q[1];
   assign read_bad = requested_bad_q[1];
 
-  // counters, one pulse per overflow event carried in the descriptors
-  logic [8:0] overflow_new_q;
-  logic [9:0] overflow_pending_q;
+  // Overflow count from the receive port. clk_sys samples faster than
+  // clk_rx can step it, so the synchronized count is at most one step ahead
+  // of the copy, and the copy follows it one step a cycle, one pulse each.
+  // The clk_rx reset and the clear leave both alone.
+  logic [1:0] overflow_gray_sys;
+  logic [1:0] overflow_seen_q;
+  logic       overflow_step;
+
+  frm_sync #(.WIDTH(2)) u_overflow_sync (
+    .clk      (clk_sys),
+    .rst_n    (rst_n),
+    .async_in (overflow_gray),
+    .sync_out (overflow_gray_sys)
+  );
+
+  assign overflow_step = overflow_gray_sys != overflow_seen_q;
+
+  always_ff @(posedge clk_sys or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow_seen_q <= '0;
+    end else if (overflow_step) begin
+      overflow_seen_q <= {overflow_seen_q[0], !overflow_seen_q[1]};
+    end
+  end
+
+  // counters
   logic       cnt_codewords_q;
   logic       cnt_bad_codewords_q;
   logic       cnt_overflow_q;
   logic       counted;
-  logic       overflow_any;
 
   assign counted = (start_released | start_partial) & !clear;
-  assign overflow_any = overflow_pending_q != '0;
 
   always_ff @(posedge clk_sys or negedge rst_n) begin
     if (!rst_n) begin
-      overflow_new_q <= '0;
-      overflow_pending_q <= '0;
       cnt_codewords_q <= 1'b0;
       cnt_bad_codewords_q <= 1'b0;
       cnt_overflow_q <= 1'b0;
     end else begin
-      overflow_new_q <= (start_released & !clear) ? head_overflow : 9'd0;
-      overflow_pending_q <= overflow_pending_q + 10'(overflow_new_q) - 10'(overflow_any);
       cnt_codewords_q <= counted;
       cnt_bad_codewords_q <= counted & (head_bad | start_partial);
-      cnt_overflow_q <= overflow_any;
+      cnt_overflow_q <= overflow_step;
     end
   end
 
@@ -394,13 +415,18 @@ module frm_rx_buffer (
 
   // every published Gray pointer steps by at most one bit per cycle of its
   // own clock; a slower receiving clock may still see two steps at once
-  assert property (@(posedge clk_rx) disable iff (!rx_rst_n || !rx_active)
+  assert property (@(posedge clk_rx) disable iff (!rx_side_rst_n || !rx_active)
                    $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
-  assert property (@(posedge clk_rx) disable iff (!rx_rst_n || !rx_active)
+  assert property (@(posedge clk_rx) disable iff (!rx_side_rst_n || !rx_active)
                    $countones(desc_write_gray_q ^ $past(desc_write_gray_q)) <= 1);
   assert property (@(posedge clk_sys) disable iff (!sys_rst_n || !rst_n || clear)
                    $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
   assert property (@(posedge clk_sys) disable iff (!sys_rst_n || !rst_n || clear)
                    $countones(desc_read_gray_q ^ $past(desc_read_gray_q)) <= 1);
 
+  // The synchronized overflow count is never two steps ahead of its copy.
+  // Both are unknown until the first clk_sys reset, which clears them.
+  assert property (@(posedge clk_sys) disable iff (!sys_rst_n || !rst_n || $isunknown({overflow_gray_sys, overflow_seen_q}))
+                   overflow_gray_sys == overflow_seen_q || overflow_gray_sys == {overflow_seen_q[0], !overflow_seen_q[1]});
+
 endmodule
diff --git a/rtl/frm_rx_path.sv b/rtl/frm_rx_path.sv
index 6878411..834246a 100644
--- a/rtl/frm_rx_path.sv
+++ b/rtl/frm_rx_path.sv
@@ -8,6 +8,7 @@ module frm_rx_path #(
   input  logic        clk_rx,
   input  logic        rx_rst_n,
   input  logic        rx_port_rst_n,
+  input  logic        sys_rx_rst_n,
   input  logic        test_mode,
   input  logic        scan_en,
 
@@ -54,7 +55,7 @@ module frm_rx_path #(
   logic        desc_valid;
   logic [7:0]  desc_length;
   logic        desc_bad;
-  logic [8:0]  desc_overflow;
+  logic [1:0]  overflow_gray;
   logic        buffer_full;
   logic        descriptor_full;
 
@@ -111,6 +112,7 @@ module frm_rx_path #(
     .clk_rx          (clk_rx),
     .rx_rst_n        (rx_rst_n),
     .start_rst_n     (rx_port_rst_n),
+    .counter_rst_n   (sys_rx_rst_n),
     .active          (rx_active),
     .mrx_data        (mrx_data),
     .mrx_valid       (mrx_valid),
@@ -123,12 +125,13 @@ module frm_rx_path #(
     .desc_valid      (desc_valid),
     .desc_length     (desc_length),
     .desc_bad        (desc_bad),
-    .desc_overflow   (desc_overflow)
+    .overflow_gray   (overflow_gray)
   );
 
   frm_rx_buffer u_rx_buffer (
     .clk_rx            (clk_rx),
     .rx_rst_n          (rx_rst_n),
+    .sys_rx_rst_n      (sys_rx_rst_n),
     .clk_sys           (clk_sys),
     .sys_rst_n         (sys_rst_n),
     .test_mode         (test_mode),
@@ -138,7 +141,7 @@ module frm_rx_path #(
     .desc_valid        (desc_valid),
     .desc_length       (desc_length),
     .desc_bad          (desc_bad),
-    .desc_overflow     (desc_overflow),
+    .overflow_gray     (overflow_gray),
     .buffer_full       (buffer_full),
     .descriptor_full   (descriptor_full),
     .rx_clock_lost     (rx_clock_lost),
@@ -277,4 +280,8 @@ module frm_rx_path #(
     .cnt_frames       (cnt_frames)
   );
 
+  // From the end of a clk_sys reset the port takes no word until the
+  // overflow count is out of its reset, so no step of the count is lost.
+  assert property (@(posedge clk_rx) sys_rst_n && !sys_rx_rst_n |-> !rx_active);
+
 endmodule
diff --git a/rtl/frm_rx_port.sv b/rtl/frm_rx_port.sv
index 41d4fa6..35e0a88 100644
--- a/rtl/frm_rx_port.sv
+++ b/rtl/frm_rx_port.sv
@@ -1,14 +1,15 @@
 // Modem receive port on clk_rx. Pairs of 32-bit words become 64-bit buffer
 // words, and each mrx_last closes a codeword with a descriptor of its stored
-// length, its bad flag and the overflow events since the last descriptor. A
-// codeword of the wrong length, one cut by a full buffer and the one after a
-// codeword that could not be stored at all are marked bad. The port follows
-// the codeword starts through every reset but rst_rx_n, and joins none in its
-// middle: words are taken from the first codeword that starts while active.
+// length and its bad flag. A codeword of the wrong length, one cut by a full
+// buffer and the one after a codeword that could not be stored at all are
+// marked bad. The port follows the codeword starts through every reset but
+// rst_rx_n, and joins none in its middle: words are taken from the first
+// codeword that starts while active.
 module frm_rx_port (
   input  logic        clk_rx,
   input  logic        rx_rst_n,
   input  logic        start_rst_n,
+  input  logic        counter_rst_n,
   input  logic        active,
 
   input  logic [31:0] mrx_data,
@@ -24,7 +25,7 @@ module frm_rx_port (
   output logic        desc_valid,
   output logic [7:0]  desc_length,
   output logic        desc_bad,
-  output logic [8:0]  desc_overflow
+  output logic [1:0]  overflow_gray
 );
 
   import frm_pkg::*;
@@ -37,8 +38,8 @@ module frm_rx_port (
   logic        overflow_q;
   logic        long_q;
   logic        gap_q;
-  logic [8:0]  discards_q;
   logic        start_q;
+  logic [1:0]  overflow_gray_q;
 
   // this word
   logic        word_valid;
@@ -48,6 +49,7 @@ module frm_rx_port (
   logic        too_long;
   logic        write;
   logic        skip_next;
+  logic        overflow_first;
   logic        overflow_next;
   logic        long_next;
   logic [7:0]  stored;
@@ -73,7 +75,8 @@ module frm_rx_port (
   assign write = complete & !dropping & !too_long & !buffer_full;
 
   assign skip_next = dropping | (complete & (too_long | buffer_full));
-  assign overflow_next = overflow_q | (!open_q & descriptor_full) | (complete & !dropping & !too_long & buffer_full);
+  assign overflow_first = (!open_q & descriptor_full) | (complete & !dropping & !too_long & buffer_full);
+  assign overflow_next = overflow_q | overflow_first;
   assign long_next = long_q | (complete & !dropping & too_long);
 
   // descriptor at mrx_last
@@ -90,7 +93,6 @@ module frm_rx_port (
       overflow_q <= 1'b0;
       long_q <= 1'b0;
       gap_q <= 1'b0;
-      discards_q <= '0;
     end else if (!active) begin
       half_q <= 1'b0;
       open_q <= 1'b0;
@@ -99,7 +101,6 @@ module frm_rx_port (
       overflow_q <= 1'b0;
       long_q <= 1'b0;
       gap_q <= 1'b0;
-      discards_q <= '0;
     end else if (word_valid) begin
       half_q <= !complete;
       open_q <= !mrx_last;
@@ -109,7 +110,6 @@ module frm_rx_port (
         overflow_q <= 1'b0;
         long_q <= 1'b0;
         gap_q <= !stored_any;
-        discards_q <= stored_any ? 9'd0 : discards_q + 9'd1;
       end else begin
         count_q <= stored;
         skip_q <= skip_next;
@@ -125,13 +125,25 @@ module frm_rx_port (
     end
   end
 
+  // Overflow count, one step at the first lost word of each codeword. Only
+  // the clk_sys reset clears it, so that a step just before a receive reset
+  // or a clk_rx loss still reaches RX_OVERFLOW. A receive reset that asserts
+  // at the edge of a step can catch the one bit that changes, which then
+  // settles to the count before or after the step.
+  always_ff @(posedge clk_rx or negedge counter_rst_n) begin
+    if (!counter_rst_n) begin
+      overflow_gray_q <= '0;
+    end else if (take & overflow_first) begin
+      overflow_gray_q <= {overflow_gray_q[0], !overflow_gray_q[1]};
+    end
+  end
+
   // buffer write and descriptor
   logic        write_valid_q;
   logic [63:0] write_data_q;
   logic        desc_valid_q;
   logic [7:0]  desc_length_q;
   logic        desc_bad_q;
-  logic [8:0]  desc_overflow_q;
 
   always_ff @(posedge clk_rx or negedge rx_rst_n) begin
     if (!rx_rst_n) begin
@@ -148,7 +160,6 @@ module frm_rx_port (
     write_data_q <= {half_q ? mrx_data : 32'h0, half_q ? low_q : mrx_data};
     desc_length_q <= stored;
     desc_bad_q <= mrx_bad | overflow_next | !length_ok | gap_q;
-    desc_overflow_q <= discards_q + 9'(overflow_next);
   end
 
   assign write_valid = write_valid_q;
@@ -156,6 +167,6 @@ module frm_rx_port (
   assign desc_valid = desc_valid_q;
   assign desc_length = desc_length_q;
   assign desc_bad = desc_bad_q;
-  assign desc_overflow = desc_overflow_q;
+  assign overflow_gray = overflow_gray_q;
 
 endmodule
