--- a/tb/lanner_d2d_tb.sv
+++ b/tb/lanner_d2d_tb.sv
@@ -427,6 +427,17 @@
 
   int  tx_stream [2]   = '{STREAM_QUIET, STREAM_QUIET};
   int  tx_next_seq [2] = '{0, 0};
+  int  tx_stream_start [2] = '{0, 0};
+
+  // Stream start after an enable, and link cycles carried while enabled
+  localparam int START_CYCLES = 8;
+
+  real tx_start_from_ns [2]  = '{-1.0, -1.0};
+  real tx_start_due_ns [2]   = '{-1.0, -1.0};
+  int  tx_starts [2]         = '{0, 0};
+  real tx_start_worst_ns [2] = '{0.0, 0.0};
+  real tx_start_limit_ns [2] = '{0.0, 0.0};
+  int  tx_carried [2]        = '{0, 0};
 
   // Disable and rejoin record: the STOP, the first flit after it, and the
   // first IDLE or store flit after that INIT
@@ -479,6 +490,7 @@
       tx_in_reset[m] = 1;
       tx_stream[m] = STREAM_QUIET;
       tx_next_seq[m] = 0;
+      tx_start_due_ns[m] = -1.0;
       return;
     end
     if (tx_in_reset[m]) begin
@@ -504,6 +516,7 @@
         fail($sformatf("module %0d: no INIT within 12 tx_clk cycles of its reset release", m));
       end
     end
+    tx_start_check(m, valid);
     tx_stream_check(m, valid, flit);
     if (valid)
       tx_flit(m, flit);
@@ -521,7 +534,8 @@
     logic [2:0] kind;
     if (!valid) begin
       if (tx_stream[m] == STREAM_SENDING)
-        fail($sformatf("module %0d: valid low in a link cycle without a STOP before it", m));
+        fail($sformatf("module %0d: valid low in a link cycle without a STOP before it, %0d link cycles after the first flit of its stream, %s",
+                       m, tx_cycle - tx_stream_start[m], control[m] ? "enabled and out of reset" : "disabled"));
       if (tx_stream[m] == STREAM_STOPPED)
         tx_quiet_cycles[m]++;
       return;
@@ -545,13 +559,73 @@
       tx_quiet_cycles[m] = 0;
       tx_rejoin_ns[m] = -1.0;
       tx_reuse_ns[m] = -1.0;
+      if (control[m])
+        start_due(m, 0.0);
     end else begin
+      if (tx_stream[m] != STREAM_SENDING)
+        tx_stream_start[m] = tx_cycle;
       tx_stream[m] = STREAM_SENDING;
       if (kind != KIND_INIT && tx_rejoin_ns[m] >= 0.0 && tx_reuse_ns[m] < 0.0)
         tx_reuse_ns[m] = $realtime;
     end
   endfunction
 
+  // An enabled module out of reset carries a flit in every link cycle, so
+  // its stream must start soon after an enable, or after a STOP that left
+  // while it was enabled again. CONTROL reaches core_clk within 4 cycles of
+  // the write's response, two ring cycles after the data word. START_CYCLES
+  // then covers the flit writer (three core_clk cycles), the FIFO crossing
+  // and launch (three link cycles and the phase), the second entry of the
+  // first read and one late synchronizer resolution.
+  function automatic void start_due(input int m, input real control_ns);
+    real due_ns;
+    due_ns = $realtime + control_ns + START_CYCLES * link_period_ns;
+    if (tx_start_due_ns[m] < 0.0)
+      tx_start_from_ns[m] = $realtime;
+    if (due_ns > tx_start_due_ns[m])
+      tx_start_due_ns[m] = due_ns;
+  endfunction
+
+  function automatic void enable_seen(input bit [1:0] old_control, input bit [1:0] new_control);
+    for (int m = 0; m < 2; m++)
+      if (new_control[m] && !old_control[m])
+        start_due(m, 2.0 * ring_period_ns + 4.0 * core_period_ns);
+      else if (!new_control[m])
+        tx_start_due_ns[m] = -1.0;
+  endfunction
+
+  function automatic void tx_start_check(input int m, input logic valid);
+    real waited_ns;
+    if (!control[m] || tx_wait_first[m])
+      return;
+    if (valid)
+      tx_carried[m]++;
+    if (tx_stream[m] == STREAM_SENDING || tx_start_due_ns[m] < 0.0)
+      return;
+    waited_ns = $realtime - tx_start_from_ns[m];
+    if (valid) begin
+      tx_starts[m]++;
+      if (waited_ns > tx_start_worst_ns[m]) begin
+        tx_start_worst_ns[m] = waited_ns;
+        tx_start_limit_ns[m] = tx_start_due_ns[m] - tx_start_from_ns[m];
+      end
+      tx_start_due_ns[m] = -1.0;
+    end else if ($realtime > tx_start_due_ns[m]) begin
+      fail($sformatf("module %0d: valid still low %0.1f ns after its enable or its STOP, while enabled and out of reset (limit %0.1f ns)",
+                     m, waited_ns, tx_start_due_ns[m] - tx_start_from_ns[m]));
+    end
+  endfunction
+
+  // A count of zero means the check never ran, which must not pass.
+  function automatic void tx_start_report();
+    for (int m = 0; m < 2; m++) begin
+      $display("tx valid module %s: %0d link cycles carried while enabled, %0d starts after an enable or STOP, latest %0.1f ns (limit %0.1f ns)",
+               m == 0 ? "A" : "B", tx_carried[m], tx_starts[m], tx_start_worst_ns[m], tx_start_limit_ns[m]);
+      if (tx_carried[m] == 0)
+        fail($sformatf("tx valid module %s: nothing checked", m == 0 ? "A" : "B"));
+    end
+  endfunction
+
   // Joined masks received in the window after a STOP or a PHY reset are
   // ignored, so no IDLE or store flit may leave before the window ends.
   function automatic void open_window(input int m, input real start_ns);
@@ -653,6 +727,7 @@
   always @(negedge ring_rst_n) begin
     ring_expect.delete();
     ring_pending = 0;
+    enable_seen(control, 2'b11);
     control = 2'b11;
   end
 
@@ -711,8 +786,10 @@
       return;
     end
     ring_expect[command_edge + 2] = {1'b1, {op == 0 ? 2'd2 : 2'd3, command[13:0]}};
-    if (op == 1 && address == REG_CONTROL)
+    if (op == 1 && address == REG_CONTROL) begin
+      enable_seen(control, data[1:0]);
       control = data[1:0];
+    end
     case (address)
       REG_ID:      ring_expect[data_edge + 2] = {1'b1, 16'h0D2D};
       REG_CONTROL: ring_expect[data_edge + 2] = {1'b1, {14'd0, control}};
@@ -1559,6 +1636,31 @@
                      m, far.total_restarts - far_restarts, far.peer_errors - far_errors));
   endtask
 
+  // Each module in turn is stopped and enabled again, with a random wait
+  // before each round, so that the first flits after the STOP meet the
+  // transmit FIFO crossing at many core_clk and tx_clk phases.
+  localparam int REJOIN_ROUNDS = 12;
+
+  task automatic test_rejoin_late();
+    counters_t counters;
+
+    wait_link_up("start");
+    traffic(100, 100);
+    wait_progress("start", 50);
+
+    for (int round = 0; round < REJOIN_ROUNDS; round++) begin
+      #(rng.uniform(0.0, 2.0 * ring_period_ns));
+      stop_and_rejoin(round % 2);
+    end
+
+    drain("rejoin_late");
+    read_counters(counters);
+    $display("rejoin_late: %0d rounds, %s", REJOIN_ROUNDS, counters_text(counters));
+    if (counters.status != settled_status())
+      fail($sformatf("rejoin_late: STATUS %h, expected %h", counters.status, settled_status()));
+    check_start_counters("rejoin_late", counters);
+  endtask
+
   task automatic staging_full(input string pattern);
     logic [15:0] value;
     int          ready_cycles;
@@ -2418,6 +2520,7 @@
       "reset_each":    test_reset_each();
       "reset_min":     test_reset_min();
       "module_enable": test_module_enable();
+      "rejoin_late":   test_rejoin_late();
       "link_errors_a": test_link_errors(0);
       "link_errors_b": test_link_errors(1);
       "far_restart":   test_far_restart();
@@ -2433,6 +2536,7 @@
              faults_injected, far.total_restarts, dut_to_far.lost, far_to_dut.lost);
     tx_edges_a.report();
     tx_edges_b.report();
+    tx_start_report();
     pass();
   end
 
