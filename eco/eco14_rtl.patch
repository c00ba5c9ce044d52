--- a/rtl/cdc_fifo.v
+++ b/rtl/cdc_fifo.v
@@ -6,7 +6,8 @@
 module cdc_fifo #(
   parameter WIDTH            = 160,
   parameter DEPTH            = 8,
-  parameter READ_EXTRA_STAGE = 0
+  parameter READ_EXTRA_STAGE = 0,
+  parameter SYNC_RESET       = 0
 ) (
   input              wr_clk,
   input              wr_rst_n,
@@ -100,11 +101,17 @@
   assign wr_shifted_next  = wr_position_next + OFFSET;
   assign wr_gray_next     = wr_shifted_next ^ (wr_shifted_next >> 1) ^ BASE_CODE;
 
+  // With SYNC_RESET the resets act at a clock edge, and the pointer
+  // synchronizers have none: they take the other side's pointer while it is
+  // held at zero.
+  wire sync_wr_rst_n = SYNC_RESET != 0 ? 1'b1 : wr_rst_n;
+  wire sync_rd_rst_n = SYNC_RESET != 0 ? 1'b1 : rd_rst_n;
+
   sync_2ff #(
     .WIDTH (POINTER_BITS)
   ) u_rd_gray_sync (
     .clk   (wr_clk),
-    .rst_n (wr_rst_n),
+    .rst_n (sync_wr_rst_n),
     .d     (rd_gray),
     .q     (rd_gray_synced)
   );
@@ -128,18 +135,32 @@
   assign wr_level   = wr_position[3:0] - rd_position_seen[3:0] + (wr_wrapped ? SPAN_LOW : 4'd0);
   assign wr_accept  = wr_en & ~wr_clear & (wr_level < CAPACITY);
 
-  always @(posedge wr_clk or negedge wr_rst_n) begin
-    if (!wr_rst_n) begin
-      wr_position <= {POINTER_BITS{1'b0}};
-      wr_gray     <= {POINTER_BITS{1'b0}};
-    end else if (wr_clear) begin
-      wr_position <= {POINTER_BITS{1'b0}};
-      wr_gray     <= {POINTER_BITS{1'b0}};
-    end else if (wr_accept) begin
-      wr_position <= wr_position_next;
-      wr_gray     <= wr_gray_next;
+  generate
+    if (SYNC_RESET != 0) begin : write_sync_reset
+      always @(posedge wr_clk) begin
+        if (!wr_rst_n || wr_clear) begin
+          wr_position <= {POINTER_BITS{1'b0}};
+          wr_gray     <= {POINTER_BITS{1'b0}};
+        end else if (wr_accept) begin
+          wr_position <= wr_position_next;
+          wr_gray     <= wr_gray_next;
+        end
+      end
+    end else begin : write_async_reset
+      always @(posedge wr_clk or negedge wr_rst_n) begin
+        if (!wr_rst_n) begin
+          wr_position <= {POINTER_BITS{1'b0}};
+          wr_gray     <= {POINTER_BITS{1'b0}};
+        end else if (wr_clear) begin
+          wr_position <= {POINTER_BITS{1'b0}};
+          wr_gray     <= {POINTER_BITS{1'b0}};
+        end else if (wr_accept) begin
+          wr_position <= wr_position_next;
+          wr_gray     <= wr_gray_next;
+        end
+      end
     end
-  end
+  endgenerate
 
   // --------------------------------------------------------------------------
   // Read side
@@ -162,7 +183,7 @@
     .WIDTH (POINTER_BITS)
   ) u_wr_gray_sync (
     .clk   (rd_clk),
-    .rst_n (rd_rst_n),
+    .rst_n (sync_rd_rst_n),
     .d     (wr_gray),
     .q     (wr_gray_synced)
   );
@@ -200,17 +221,31 @@
   assign rd_level   = wr_position_seen[3:0] - rd_position[3:0] + (rd_wrapped ? SPAN_LOW : 4'd0);
   assign rd_accept  = rd_en & ~rd_clear & (rd_level != 4'd0);
 
-  always @(posedge rd_clk or negedge rd_rst_n) begin
-    if (!rd_rst_n) begin
-      rd_position <= {POINTER_BITS{1'b0}};
-      rd_gray     <= {POINTER_BITS{1'b0}};
-    end else if (rd_clear) begin
-      rd_position <= {POINTER_BITS{1'b0}};
-      rd_gray     <= {POINTER_BITS{1'b0}};
-    end else if (rd_accept) begin
-      rd_position <= rd_position_next;
-      rd_gray     <= rd_gray_next;
+  generate
+    if (SYNC_RESET != 0) begin : read_sync_reset
+      always @(posedge rd_clk) begin
+        if (!rd_rst_n || rd_clear) begin
+          rd_position <= {POINTER_BITS{1'b0}};
+          rd_gray     <= {POINTER_BITS{1'b0}};
+        end else if (rd_accept) begin
+          rd_position <= rd_position_next;
+          rd_gray     <= rd_gray_next;
+        end
+      end
+    end else begin : read_async_reset
+      always @(posedge rd_clk or negedge rd_rst_n) begin
+        if (!rd_rst_n) begin
+          rd_position <= {POINTER_BITS{1'b0}};
+          rd_gray     <= {POINTER_BITS{1'b0}};
+        end else if (rd_clear) begin
+          rd_position <= {POINTER_BITS{1'b0}};
+          rd_gray     <= {POINTER_BITS{1'b0}};
+        end else if (rd_accept) begin
+          rd_position <= rd_position_next;
+          rd_gray     <= rd_gray_next;
+        end
+      end
     end
-  end
+  endgenerate
 
 endmodule
--- a/rtl/d2d_port.v
+++ b/rtl/d2d_port.v
@@ -50,18 +50,27 @@
     .rst_n_out (rx_rst_n)
   );
 
-  reset_sync u_tx_rst (
+  // The transmit domain's reset asserts at a tx_clk edge, and every register
+  // that the launch register reads is cleared synchronously, so that no pin
+  // or launch register input changes between edges (review R29)
+  reset_sync #(
+    .ASSERT_SYNC (1)
+  ) u_tx_rst (
     .clk       (tx_clk),
     .rst_n_in  (module_rst_n),
     .scan_mode (scan_mode),
     .rst_n_out (tx_rst_n)
   );
 
-  // PHY reset into core_clk as a level, both edges through two flops
+  // Module reset into core_clk as a level, both edges through two flops. A
+  // core reset then clears the transmit FIFO's write side at a core_clk
+  // edge, two edges after the assertion, as a PHY reset does, so that the
+  // write pointer's zero reaches tx_clk only after tx_rst_n has cleared the
+  // read side.
   sync_2ff u_phy_rst_sync (
     .clk   (core_clk),
-    .rst_n (core_rst_n_sync),
-    .d     (phy_rst_n),
+    .rst_n (1'b1),
+    .d     (module_rst_n),
     .q     (phy_running)
   );
 
@@ -168,12 +177,17 @@
   wire [159:0] tx_fifo_data;
   wire         tx_read;
 
+  // Both sides of the transmit FIFO are cleared at their clock edges: the
+  // write side by mod_down, the read side by tx_rst_n. Its read pointer
+  // synchronizer has no reset and can show the old write position for two
+  // edges after the assertion, while the read position is already zero.
   cdc_fifo #(
-    .WIDTH (160),
-    .DEPTH (TX_FIFO_DEPTH)
+    .WIDTH      (160),
+    .DEPTH      (TX_FIFO_DEPTH),
+    .SYNC_RESET (1)
   ) u_tx_fifo (
     .wr_clk   (core_clk),
-    .wr_rst_n (core_rst_n_sync),
+    .wr_rst_n (1'b1),
     .wr_clear (mod_down),
     .wr_en    (tx_wr),
     .wr_data  (tx_flit),
@@ -195,6 +209,9 @@
   // The first read waits for two visible entries, which absorbs the phase of
   // the pointer synchronizer. After that every visible entry is read. A STOP
   // ends the stream, so the first read after it waits for two entries again.
+  // While tx_rst_n is low, tx_read can still be high from the write pointer
+  // synchronizer, so the launch valid is gated by tx_rst_n and the launch
+  // data may take a stale word with valid low.
   localparam [2:0] KIND_STOP = 3'd2;
 
   reg         tx_started;
@@ -205,17 +222,16 @@
   assign tx_read      = tx_started ? (tx_visible != 4'd0) : (tx_visible >= 4'd2);
   assign tx_read_more = tx_fifo_data[130:128] != KIND_STOP;
 
-  always @(posedge tx_clk or negedge tx_rst_n) begin
+  always @(posedge tx_clk) begin
     if (!tx_rst_n) begin
-      tx_started      <= 1'b0;
-      tx_launch_valid <= 1'b0;
+      tx_started <= 1'b0;
     end else begin
-      tx_started      <= tx_read ? tx_read_more : tx_started;
-      tx_launch_valid <= tx_read;
+      tx_started <= tx_read ? tx_read_more : tx_started;
     end
   end
 
   always @(posedge tx_clk) begin
+    tx_launch_valid <= tx_read & tx_rst_n;
     if (tx_read) begin
       tx_launch_data <= tx_fifo_data;
     end
--- a/rtl/reset_sync.v
+++ b/rtl/reset_sync.v
@@ -1,9 +1,11 @@
 // ============================================================================
 // reset_sync.v
-// Reset synchronizer, asynchronous assertion, two-flop release
+// Reset synchronizer, two-flop release, assertion as chosen
 // ============================================================================
 
-module reset_sync (
+module reset_sync #(
+  parameter ASSERT_SYNC = 0
+) (
   input  clk,
   input  rst_n_in,
   input  scan_mode,
@@ -13,15 +15,27 @@
   reg release_meta;
   reg release_out;
 
-  always @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
-      release_meta <= 1'b0;
-      release_out  <= 1'b0;
-    end else begin
-      release_meta <= 1'b1;
-      release_out  <= release_meta;
+  // Synchronized assertion passes both edges through the two flops, so the
+  // output changes only at a clock edge. The clock must then run while the
+  // reset is held.
+  generate
+    if (ASSERT_SYNC != 0) begin : assert_sync
+      always @(posedge clk) begin
+        release_meta <= rst_n_in;
+        release_out  <= release_meta;
+      end
+    end else begin : assert_async
+      always @(posedge clk or negedge rst_n_in) begin
+        if (!rst_n_in) begin
+          release_meta <= 1'b0;
+          release_out  <= 1'b0;
+        end else begin
+          release_meta <= 1'b1;
+          release_out  <= release_meta;
+        end
+      end
     end
-  end
+  endgenerate
 
   // Shift mode holds the synchronized reset inactive
   assign rst_n_out = release_out | scan_mode;
