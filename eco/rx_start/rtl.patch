Release 1.1, receive-start ECO: the RTL change, for patch -p1 on a copy
of the frozen design's sources (scripts/eco_sources.sh).

diff --git a/rtl/eyrie_frm.sv b/rtl/eyrie_frm.sv
index 90d54be..e99f2d0 100644
--- a/rtl/eyrie_frm.sv
+++ b/rtl/eyrie_frm.sv
@@ -89,6 +89,7 @@ module eyrie_frm (
   logic tx_rst_n;
   logic tx_port_rst_n;
   logic rx_rst_n;
+  logic rx_port_rst_n;
 
   // clock status and stop handshakes
   logic tx_clock_active;
@@ -152,6 +153,7 @@ module eyrie_frm (
     .tx_rst_n        (tx_rst_n),
     .tx_port_rst_n   (tx_port_rst_n),
     .rx_rst_n        (rx_rst_n),
+    .rx_port_rst_n   (rx_port_rst_n),
     .tx_clock_active (tx_clock_active),
     .rx_clock_active (rx_clock_active),
     .rx_clock_lost   (rx_clock_lost),
@@ -263,6 +265,7 @@ module eyrie_frm (
     .sys_rst_n             (sys_rst_n),
     .clk_rx                (clk_rx_root),
     .rx_rst_n              (rx_rst_n),
+    .rx_port_rst_n         (rx_port_rst_n),
     .test_mode             (test_mode),
     .scan_en               (scan_en),
     .mrx_data              (mrx_data),
diff --git a/rtl/frm_clkrst.sv b/rtl/frm_clkrst.sv
index f99823f..39a73a1 100644
--- a/rtl/frm_clkrst.sv
+++ b/rtl/frm_clkrst.sv
@@ -27,6 +27,7 @@ module frm_clkrst (
   output logic tx_rst_n,
   output logic tx_port_rst_n,
   output logic rx_rst_n,
+  output logic rx_port_rst_n,
   output logic tx_clock_active,
   output logic rx_clock_active,
   output logic rx_clock_lost,
@@ -41,7 +42,6 @@ module frm_clkrst (
 
   logic cfg_clock_enable;
   logic sys_port_rst_n;
-  logic rx_port_rst_n;
   logic divider_run_q;
   logic divider_next;
   logic divider_q;
diff --git a/rtl/frm_rx_path.sv b/rtl/frm_rx_path.sv
index cf4182d..6878411 100644
--- a/rtl/frm_rx_path.sv
+++ b/rtl/frm_rx_path.sv
@@ -7,6 +7,7 @@ module frm_rx_path #(
   input  logic        sys_rst_n,
   input  logic        clk_rx,
   input  logic        rx_rst_n,
+  input  logic        rx_port_rst_n,
   input  logic        test_mode,
   input  logic        scan_en,
 
@@ -109,6 +110,7 @@ module frm_rx_path #(
   frm_rx_port u_rx_port (
     .clk_rx          (clk_rx),
     .rx_rst_n        (rx_rst_n),
+    .start_rst_n     (rx_port_rst_n),
     .active          (rx_active),
     .mrx_data        (mrx_data),
     .mrx_valid       (mrx_valid),
diff --git a/rtl/frm_rx_port.sv b/rtl/frm_rx_port.sv
index 8ece459..41d4fa6 100644
--- a/rtl/frm_rx_port.sv
+++ b/rtl/frm_rx_port.sv
@@ -2,10 +2,13 @@
 // words, and each mrx_last closes a codeword with a descriptor of its stored
 // length, its bad flag and the overflow events since the last descriptor. A
 // codeword of the wrong length, one cut by a full buffer and the one after a
-// codeword that could not be stored at all are marked bad.
+// codeword that could not be stored at all are marked bad. The port follows
+// the codeword starts through every reset but rst_rx_n, and joins none in its
+// middle: words are taken from the first codeword that starts while active.
 module frm_rx_port (
   input  logic        clk_rx,
   input  logic        rx_rst_n,
+  input  logic        start_rst_n,
   input  logic        active,
 
   input  logic [31:0] mrx_data,
@@ -35,8 +38,10 @@ module frm_rx_port (
   logic        long_q;
   logic        gap_q;
   logic [8:0]  discards_q;
+  logic        start_q;
 
   // this word
+  logic        word_valid;
   logic        take;
   logic        complete;
   logic        dropping;
@@ -49,7 +54,17 @@ module frm_rx_port (
   logic        stored_any;
   logic        length_ok;
 
-  assign take = mrx_valid & active;
+  // the next word starts a codeword
+  always_ff @(posedge clk_rx or negedge start_rst_n) begin
+    if (!start_rst_n) begin
+      start_q <= 1'b0;
+    end else if (mrx_valid) begin
+      start_q <= mrx_last;
+    end
+  end
+
+  assign word_valid = mrx_valid & (open_q | start_q);
+  assign take = word_valid & active;
   assign complete = half_q | mrx_last;
 
   // a codeword that starts while the descriptor FIFO is full is dropped whole
@@ -85,7 +100,7 @@ module frm_rx_port (
       long_q <= 1'b0;
       gap_q <= 1'b0;
       discards_q <= '0;
-    end else if (mrx_valid) begin
+    end else if (word_valid) begin
       half_q <= !complete;
       open_q <= !mrx_last;
       if (mrx_last) begin
@@ -105,7 +120,7 @@ module frm_rx_port (
   end
 
   always_ff @(posedge clk_rx) begin
-    if (mrx_valid) begin
+    if (word_valid) begin
       low_q <= mrx_data;
     end
   end
