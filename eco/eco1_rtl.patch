--- a/rtl/d2d_port.v
+++ b/rtl/d2d_port.v
@@ -193,27 +193,34 @@
   // --------------------------------------------------------------------------
 
   // The first read waits for two visible entries, which absorbs the phase of
-  // the pointer synchronizer. After that every visible entry is read.
-  reg         tx_started;
-  reg         tx_launch_valid;
-  reg [159:0] tx_launch_data;
+  // the pointer synchronizer. After that every visible entry is read. A STOP
+  // ends the stream, so the first read after it waits for two entries again.
+  // Its kind is taken from the launch register's next value, which holds the
+  // FIFO word whenever a read is made.
+  localparam [2:0] KIND_STOP = 3'd2;
 
-  assign tx_read = tx_started ? (tx_visible != 4'd0) : (tx_visible >= 4'd2);
+  reg          tx_started;
+  reg          tx_launch_valid;
+  reg  [159:0] tx_launch_data;
+  wire [159:0] tx_launch_next;
+  wire         tx_read_stop;
+
+  assign tx_read        = tx_started ? (tx_visible != 4'd0) : (tx_visible >= 4'd2);
+  assign tx_launch_next = tx_read ? tx_fifo_data : tx_launch_data;
+  assign tx_read_stop   = tx_read & (tx_launch_next[130:128] == KIND_STOP);
 
   always @(posedge tx_clk or negedge tx_rst_n) begin
     if (!tx_rst_n) begin
       tx_started      <= 1'b0;
       tx_launch_valid <= 1'b0;
     end else begin
-      tx_started      <= tx_started | tx_read;
+      tx_started      <= (tx_started | tx_read) & ~tx_read_stop;
       tx_launch_valid <= tx_read;
     end
   end
 
   always @(posedge tx_clk) begin
-    if (tx_read) begin
-      tx_launch_data <= tx_fifo_data;
-    end
+    tx_launch_data <= tx_launch_next;
   end
 
   assign tx_valid = tx_launch_valid;
