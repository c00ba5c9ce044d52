--- a/rtl/d2d_port.v
+++ b/rtl/d2d_port.v
@@ -193,19 +193,24 @@
   // --------------------------------------------------------------------------
 
   // The first read waits for two visible entries, which absorbs the phase of
-  // the pointer synchronizer. After that every visible entry is read.
+  // the pointer synchronizer. After that every visible entry is read. A STOP
+  // ends the stream, so the first read after it waits for two entries again.
+  localparam [2:0] KIND_STOP = 3'd2;
+
   reg         tx_started;
   reg         tx_launch_valid;
   reg [159:0] tx_launch_data;
+  wire        tx_read_more;
 
-  assign tx_read = tx_started ? (tx_visible != 4'd0) : (tx_visible >= 4'd2);
+  assign tx_read      = tx_started ? (tx_visible != 4'd0) : (tx_visible >= 4'd2);
+  assign tx_read_more = tx_fifo_data[130:128] != KIND_STOP;
 
   always @(posedge tx_clk or negedge tx_rst_n) begin
     if (!tx_rst_n) begin
       tx_started      <= 1'b0;
       tx_launch_valid <= 1'b0;
     end else begin
-      tx_started      <= tx_started | tx_read;
+      tx_started      <= tx_read ? tx_read_more : tx_started;
       tx_launch_valid <= tx_read;
     end
   end
