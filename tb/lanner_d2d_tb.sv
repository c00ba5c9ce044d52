`timescale 1ns/1ps
// ============================================================================
// lanner_d2d_tb.sv  Self-checking top-level testbench of Lanner-D2D
// ============================================================================

module lanner_d2d_tb;
  import d2d_pkg::*;

  localparam int NODE_ID = 6;

  localparam int RESET_CORE  = 0;
  localparam int RESET_PHY_A = 1;
  localparam int RESET_PHY_B = 2;
  localparam int RESET_RING  = 3;

  localparam int REG_ID          = 0;
  localparam int REG_CONTROL     = 1;
  localparam int REG_RESTART     = 2;
  localparam int REG_STATUS      = 3;
  localparam int REG_CRC_ERRORS  = 4;
  localparam int REG_LINK_ERRORS = 5;
  localparam int REG_RESTARTS    = 6;
  localparam int REG_RX_DISCARDS = 7;
  localparam int REG_TX_DISCARDS = 8;

  function automatic string fault_name(input int fault);
    case (fault)
      FAULT_CRC:   return "CRC error";
      FAULT_VALID: return "valid drop";
      FAULT_GAP:   return "sequence gap";
      default:     return "sequence repeat";
    endcase
  endfunction

  // Minimum reset lengths and the ring's refresh bound
  localparam real CORE_RESET_NS = 16.0;
  localparam real PHY_RESET_NS  = 16.0;
  localparam real RING_RESET_NS = 160.0;
  localparam real REFRESH_NS    = 1000.0;

  // Restart number hold and joined mask window, in core_clk cycles
  localparam int HOLD_CYCLES   = 256;
  localparam int IGNORE_CYCLES = 1024;

  // A STOP can leave the transmit FIFO this many link cycles after the
  // design sent it, so its window is taken to start that much earlier.
  localparam int TX_FIFO_FLITS = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 0.941;
  real link_period_ns = 1.0;
  real ring_period_ns = 10.0;
  real tx_phase_ns = 0.0;
  real ring_phase_ns = 0.0;

  logic core_clk = 0;
  logic tx_clk   = 0;
  logic ring_clk = 0;
  bit   clocks_on = 0;

  initial begin
    real high;
    wait (clocks_on);
    high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(core_period_ns - high);
    end
  end

  initial begin
    wait (clocks_on);
    #(tx_phase_ns);
    forever begin
      tx_clk = 1;
      #(link_period_ns / 2.0);
      tx_clk = 0;
      #(link_period_ns / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1;
      #(ring_period_ns / 2.0);
      ring_clk = 0;
      #(ring_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Design and far die
  // ==========================================================================

  logic         core_rst_n  = 0;
  logic         phy_a_rst_n = 0;
  logic         phy_b_rst_n = 0;
  logic         ring_rst_n  = 0;

  logic         mesh_in_valid = 0;
  wire          mesh_in_ready;
  logic [45:0]  mesh_in_addr  = '0;
  logic [63:0]  mesh_in_mask  = '0;
  logic [511:0] mesh_in_data  = '0;
  wire          mesh_out_valid;
  logic         mesh_out_ready = 0;
  wire  [45:0]  mesh_out_addr;
  wire  [63:0]  mesh_out_mask;
  wire  [511:0] mesh_out_data;

  wire          rx_fclk_a, rx_a_valid, rx_fclk_b, rx_b_valid;
  wire  [159:0] rx_a_data, rx_b_data;
  wire          tx_fclk_a, tx_a_valid, tx_fclk_b, tx_b_valid;
  wire  [159:0] tx_a_data, tx_b_data;

  logic [3:0]   ring_node_id  = 4'(NODE_ID);
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  logic         scan_en   = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in   = '0;
  wire  [15:0]  scan_out;

  lanner_d2d dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mesh_in_valid (mesh_in_valid),
    .mesh_in_ready (mesh_in_ready),
    .mesh_in_addr  (mesh_in_addr),
    .mesh_in_mask  (mesh_in_mask),
    .mesh_in_data  (mesh_in_data),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_ready(mesh_out_ready),
    .mesh_out_addr (mesh_out_addr),
    .mesh_out_mask (mesh_out_mask),
    .mesh_out_data (mesh_out_data),
    .rx_fclk_a     (rx_fclk_a),
    .rx_a_valid    (rx_a_valid),
    .rx_a_data     (rx_a_data),
    .tx_fclk_a     (tx_fclk_a),
    .tx_a_valid    (tx_a_valid),
    .tx_a_data     (tx_a_data),
    .rx_fclk_b     (rx_fclk_b),
    .rx_b_valid    (rx_b_valid),
    .rx_b_data     (rx_b_data),
    .tx_fclk_b     (tx_fclk_b),
    .tx_b_valid    (tx_b_valid),
    .tx_b_data     (tx_b_data),
    .tx_clk        (tx_clk),
    .phy_a_rst_n   (phy_a_rst_n),
    .phy_b_rst_n   (phy_b_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_node_id  (ring_node_id),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A module's transmit valid is unknown from power-up until the fourth
  // tx_clk edge with its reset held (interface specification 5.4), and the
  // far die ignores it until then.
  int  tx_held_edges [2] = '{0, 0};
  wire far_a_valid = tx_a_valid && tx_held_edges[0] >= 4;
  wire far_b_valid = tx_b_valid && tx_held_edges[1] >= 4;

  far_die #(.NAME("far die"), .DIRECTION(1)) far (
    .in_fclk_a  (tx_fclk_a),
    .in_a_valid (far_a_valid),
    .in_a_data  (tx_a_data),
    .in_fclk_b  (tx_fclk_b),
    .in_b_valid (far_b_valid),
    .in_b_data  (tx_b_data),
    .out_fclk_a (rx_fclk_a),
    .out_a_valid(rx_a_valid),
    .out_a_data (rx_a_data),
    .out_fclk_b (rx_fclk_b),
    .out_b_valid(rx_b_valid),
    .out_b_data (rx_b_data)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  store_queue   dut_to_far;
  store_queue   far_to_dut;
  random_source rng;
  string        test_name;
  int           seed;

  bit   [1:0]   control = 2'b11;
  bit           checks_on = 0;
  int           faults_injected = 0;
  int           dut_accepted = 0;
  int           dut_released = 0;

  // Flits at the pins: the last one sent on each module, the joined mask
  // window, the first INIT sent with each echo and the first INIT received
  // with each restart number
  logic [2:0]   tx_last_kind [2]    = '{KIND_INIT, KIND_INIT};
  real          tx_last_ns [2]      = '{-100.0, -100.0};
  real          window_start_ns [2] = '{0.0, 0.0};
  real          window_end_ns [2]   = '{0.0, 0.0};
  real          tx_echo_ns [int];
  real          rx_init_ns [int];

  // Restart number and echo of the design's last INIT (echo -1 when not
  // valid), and the first INIT from a time on that differs from a given pair
  int           tx_number = 0;
  int           tx_echo = -1;
  int           watch_number = -1;
  int           watch_echo = -1;
  real          watch_from_ns = 0.0;
  real          watch_hit_ns = -1.0;

  // INIT flits sent while P must be invalid, and the first that claims it
  bit           echo_invalid_watch = 0;
  int           echo_invalid_inits = 0;
  real          echo_valid_ns = -1.0;

  // Stale mask case: 1 from the start of the case, 2 from the design's first
  // INIT on the module after its STOP
  int           stale_watch [2] = '{0, 0};
  int           stale_masks [2] = '{0, 0};

  // A reset edge in the same time step as a sampling edge is not judged at
  // that edge, since the order of the two events is arbitrary.
  real low_since_ns [4]  = '{0.0, 0.0, 0.0, 0.0};
  real high_since_ns [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic bit reset_low(input int which);
    case (which)
      RESET_CORE:  return !core_rst_n;
      RESET_PHY_A: return !phy_a_rst_n;
      RESET_PHY_B: return !phy_b_rst_n;
      default:     return !ring_rst_n;
    endcase
  endfunction

  function automatic bit in_reset(input int which);
    return reset_low(which) && low_since_ns[which] < $realtime;
  endfunction

  function automatic bit out_of_reset(input int which);
    return !reset_low(which) && high_since_ns[which] < $realtime;
  endfunction

  function automatic bit phy_ok(input int module_index);
    return module_index == 0 ? phy_a_rst_n : phy_b_rst_n;
  endfunction

  // Modules that carry flits from the design to the far die, and back
  function automatic bit [1:0] dut_path();
    bit [1:0] mask;
    for (int m = 0; m < 2; m++)
      mask[m] = core_rst_n && control[m] && phy_ok(m) && !far.phy_reset[m];
    return mask;
  endfunction

  function automatic bit [1:0] far_path();
    bit [1:0] mask;
    for (int m = 0; m < 2; m++)
      mask[m] = core_rst_n && far.enable[m] && !far.phy_reset[m] && !far.silent[m] && phy_ok(m);
    return mask;
  endfunction

  // The design uses a module when it sends IDLE or store flits on it.
  function automatic bit dut_uses(input int module_index);
    return tx_last_ns[module_index] > $realtime - 3.0 * link_period_ns
           && tx_last_kind[module_index] != KIND_INIT && tx_last_kind[module_index] != KIND_STOP;
  endfunction

  function automatic bit [1:0] dut_using();
    return {dut_uses(1), dut_uses(0)};
  endfunction

  // With design_use, every module on the path must also be in use by the
  // design, which after a STOP or PHY reset takes its joined mask window.
  function automatic bit link_is_up(input bit design_use = 1);
    return far.link_up(dut_path(), far_path()) && (!design_use || dut_using() == dut_path());
  endfunction

  // ==========================================================================
  // Mesh ingress
  // ==========================================================================

  int     ingress_percent = 0;
  int     ingress_limit = -1;
  int     ingress_serial = 0;
  int     core_edge_after_reset = 0;
  bit     core_rst_seen = 0;

  always @(posedge core_clk) begin
    if (out_of_reset(RESET_CORE) && !core_rst_seen)
      core_edge_after_reset = 1;
    else if (out_of_reset(RESET_CORE) && core_edge_after_reset > 0 && core_edge_after_reset < 100)
      core_edge_after_reset++;
    core_rst_seen = out_of_reset(RESET_CORE);

    if (checks_on) begin
      if ($isunknown(mesh_in_ready) || $isunknown(mesh_out_valid))
        fail("mesh_in_ready or mesh_out_valid unknown");
      if (in_reset(RESET_CORE) && (mesh_in_ready || mesh_out_valid))
        fail("mesh_in_ready or mesh_out_valid high while core_rst_n is low");
      if (core_rst_seen && (core_edge_after_reset == 1 || core_edge_after_reset == 2) && mesh_in_ready)
        fail($sformatf("mesh_in_ready high in cycle %0d after core_rst_n rose", core_edge_after_reset));
      if (core_rst_seen && core_edge_after_reset == 4 && !mesh_in_ready)
        fail("mesh_in_ready still low in the fourth cycle after core_rst_n rose");
    end

    if (mesh_in_valid && mesh_in_ready && core_rst_n) begin
      store_t store;
      store.addr = mesh_in_addr;
      store.mask = mesh_in_mask;
      store.data = mesh_in_data;
      dut_to_far.push(store);
      dut_accepted++;
      mesh_in_valid <= 0;
      if (ingress_limit > 0)
        ingress_limit--;
      offer_store();
    end else if (!mesh_in_valid) begin
      offer_store();
    end
  end

  task automatic offer_store();
    store_t store;
    if (ingress_limit == 0 || ingress_percent == 0)
      return;
    if (ingress_percent < 100 && !rng.chance(ingress_percent))
      return;
    store = rng.make_store(ingress_serial, 0);
    ingress_serial++;
    mesh_in_valid <= 1;
    mesh_in_addr  <= store.addr;
    mesh_in_mask  <= store.mask;
    mesh_in_data  <= store.data;
  endtask

  // ==========================================================================
  // Mesh egress
  // ==========================================================================

  int     egress_percent = 100;
  int     egress_stall = 0;
  bit     out_valid_before = 0;
  bit     out_ready_before = 0;
  store_t out_store_before = '0;
  real    out_start_ns = 0.0;
  real    worst_latency_ns = 0.0;
  int     latency_samples = 0;
  bit     measure_latency = 0;
  real    release_ns [$];
  bit     measure_release = 0;

  always @(posedge core_clk) begin
    store_t store;
    store.addr = mesh_out_addr;
    store.mask = mesh_out_mask;
    store.data = mesh_out_data;

    if (core_rst_n && checks_on) begin
      if (out_valid_before && !out_ready_before) begin
        if (!mesh_out_valid)
          fail("mesh_out_valid fell before its transfer");
        else if (store != out_store_before)
          fail("mesh_out fields changed before the transfer");
      end
      if (mesh_out_valid && mesh_out_ready) begin
        if (!far_to_dut.take(store))
          fail({"mesh egress: ", far_to_dut.error});
        dut_released++;
        if (measure_latency) begin
          real latency;
          if (!far.capture_ns.exists(store_serial(store)))
            fail("released store without a capture time");
          latency = out_start_ns - far.capture_ns[store_serial(store)];
          latency_samples++;
          if (latency > worst_latency_ns)
            worst_latency_ns = latency;
        end
        if (measure_release)
          release_ns.push_back($realtime);
      end
    end

    if (!mesh_out_valid || mesh_out_ready)
      out_start_ns = $realtime;
    out_valid_before = core_rst_n && mesh_out_valid;
    out_ready_before = mesh_out_ready;
    out_store_before = store;

    if (egress_stall > 0) begin
      egress_stall--;
      mesh_out_ready <= 0;
    end else begin
      mesh_out_ready <= egress_percent >= 100 || rng.chance(egress_percent);
    end
  end

  // ==========================================================================
  // Transmit pins
  // ==========================================================================

  int  tx_cycle = 0;
  int  tx_release_cycle [2] = '{0, 0};
  bit  tx_wait_first [2] = '{0, 0};
  bit  tx_in_reset [2] = {1'b1, 1};
  int  tx_headers [$];
  int  tx_header_count [2] = '{0, 0};
  bit  measure_tx = 0;

  // Flit stream of each module at the pins
  localparam int STREAM_QUIET   = 0;
  localparam int STREAM_SENDING = 1;
  localparam int STREAM_STOPPED = 2;

  int  tx_stream [2]   = '{STREAM_QUIET, STREAM_QUIET};
  int  tx_next_seq [2] = '{0, 0};
  int  tx_stream_start [2] = '{0, 0};

  // Stream start after an enable, and link cycles carried while enabled
  localparam int START_CYCLES = 8;

  real tx_start_from_ns [2]  = '{-1.0, -1.0};
  real tx_start_due_ns [2]   = '{-1.0, -1.0};
  int  tx_starts [2]         = '{0, 0};
  real tx_start_worst_ns [2] = '{0.0, 0.0};
  real tx_start_limit_ns [2] = '{0.0, 0.0};
  int  tx_carried [2]        = '{0, 0};

  // Disable and rejoin record: the STOP, the first flit after it, and the
  // first IDLE or store flit after that INIT
  real tx_stop_ns [2]      = '{-1.0, -1.0};
  int  tx_stop_seq [2]     = '{0, 0};
  real tx_rejoin_ns [2]    = '{-1.0, -1.0};
  real tx_reuse_ns [2]     = '{-1.0, -1.0};
  int  tx_quiet_cycles [2] = '{0, 0};

  always @(posedge tx_clk)
    tx_cycle++;

  // Same-edge launch of the transmit pins
  tx_edge_monitor #(.NAME("a")) tx_edges_a (
    .tx_clk         (tx_clk),
    .tx_fclk        (tx_fclk_a),
    .tx_valid       (tx_a_valid),
    .tx_data        (tx_a_data),
    .module_rst_n   (core_rst_n & phy_a_rst_n),
    .module_enabled (control[0]),
    .checks_on      (checks_on)
  );

  tx_edge_monitor #(.NAME("b")) tx_edges_b (
    .tx_clk         (tx_clk),
    .tx_fclk        (tx_fclk_b),
    .tx_valid       (tx_b_valid),
    .tx_data        (tx_b_data),
    .module_rst_n   (core_rst_n & phy_b_rst_n),
    .module_enabled (control[1]),
    .checks_on      (checks_on)
  );

  // A module's reset asserts at the time its first reset input falls.
  function automatic real module_low_since(input int m);
    int  phy;
    real since;
    phy = m == 0 ? RESET_PHY_A : RESET_PHY_B;
    since = -1.0;
    if (reset_low(RESET_CORE))
      since = low_since_ns[RESET_CORE];
    if (reset_low(phy) && (since < 0.0 || low_since_ns[phy] < since))
      since = low_since_ns[phy];
    return since;
  endfunction

  // Rising tx_clk edges after a module's reset asserted. Valid falls from
  // the third, or the fourth when the reset's first synchronizer stage
  // resolves late (interface specification 5.4).
  int tx_assert_edges [2] = '{0, 0};
  int tx_valid_low_edge = 3;

  always @(posedge tx_clk)
    for (int m = 0; m < 2; m++) begin
      if (module_low_since(m) >= 0.0 && module_low_since(m) < $realtime) begin
        if (tx_assert_edges[m] < 8)
          tx_assert_edges[m]++;
        if (tx_held_edges[m] < 4)
          tx_held_edges[m]++;
      end else begin
        tx_assert_edges[m] = 0;
      end
    end

  always @(negedge tx_fclk_a)
    tx_sample(0, tx_a_valid, tx_a_data);

  always @(negedge tx_fclk_b)
    tx_sample(1, tx_b_valid, tx_b_data);

  function automatic void tx_sample(input int m, input logic valid, input logic [159:0] flit);
    int cycles;
    if (!checks_on)
      return;
    if ($isunknown(valid))
      fail($sformatf("tx valid of module %0d unknown", m));
    if (!out_of_reset(RESET_CORE) || !out_of_reset(m == 0 ? RESET_PHY_A : RESET_PHY_B)) begin
      if (valid && (in_reset(RESET_CORE) || in_reset(m == 0 ? RESET_PHY_A : RESET_PHY_B))
          && tx_assert_edges[m] >= tx_valid_low_edge)
        fail($sformatf("tx valid of module %0d high %0d tx_clk edges after %s asserted", m, tx_assert_edges[m],
                       !core_rst_n ? "core_rst_n" : m == 0 ? "phy_a_rst_n" : "phy_b_rst_n"));
      tx_in_reset[m] = 1;
      tx_stream[m] = STREAM_QUIET;
      tx_next_seq[m] = 0;
      tx_start_due_ns[m] = -1.0;
      return;
    end
    if (tx_in_reset[m]) begin
      tx_in_reset[m] = 0;
      tx_wait_first[m] = 1;
      tx_release_cycle[m] = tx_cycle;
      // This sample shows the flit launched before the release.
      if (valid)
        fail($sformatf("tx valid of module %0d high in the cycle of its reset release", m));
      return;
    end
    // A module disabled at its release has no INIT to wait for.
    if (tx_wait_first[m] && !control[m])
      tx_wait_first[m] = 0;
    if (tx_wait_first[m]) begin
      cycles = tx_cycle - tx_release_cycle[m];
      if (valid) begin
        tx_wait_first[m] = 0;
        if (flit_kind(flit) != KIND_INIT || flit_seq(flit) != 0)
          fail($sformatf("module %0d: first flit after reset is %s with sequence %0d, expected INIT with 0",
                         m, kind_name(flit_kind(flit)), flit_seq(flit)));
      end else if (cycles >= 12) begin
        fail($sformatf("module %0d: no INIT within 12 tx_clk cycles of its reset release", m));
      end
    end
    tx_start_check(m, valid);
    tx_stream_check(m, valid, flit);
    if (valid)
      tx_flit(m, flit);
    if (valid && flit_kind(flit) == KIND_HEADER) begin
      tx_header_count[m]++;
      if (measure_tx)
        tx_headers.push_back(tx_cycle);
    end
  endfunction

  // Once a module sends, it carries a flit in every link cycle until its
  // STOP, and then holds valid low while it is disabled. The sequence number
  // runs on across a STOP, and the first flit after it is an INIT.
  function automatic void tx_stream_check(input int m, input logic valid, input logic [159:0] flit);
    logic [2:0] kind;
    if (!valid) begin
      if (tx_stream[m] == STREAM_SENDING)
        fail($sformatf("module %0d: valid low in a link cycle without a STOP before it, %0d link cycles after the first flit of its stream, %s",
                       m, tx_cycle - tx_stream_start[m], control[m] ? "enabled and out of reset" : "disabled"));
      if (tx_stream[m] == STREAM_STOPPED)
        tx_quiet_cycles[m]++;
      return;
    end
    kind = flit_kind(flit);
    if (int'(flit_seq(flit)) != tx_next_seq[m])
      fail($sformatf("module %0d: %s with sequence %0d, expected %0d", m, kind_name(kind),
                     flit_seq(flit), tx_next_seq[m]));
    tx_next_seq[m] = (int'(flit_seq(flit)) + 1) % 64;
    if (tx_stream[m] == STREAM_STOPPED) begin
      if (!control[m])
        fail($sformatf("module %0d: %s sent after its STOP while disabled", m, kind_name(kind)));
      if (kind != KIND_INIT)
        fail($sformatf("module %0d: first flit after its STOP is %s, expected INIT", m, kind_name(kind)));
      tx_rejoin_ns[m] = $realtime;
    end
    if (kind == KIND_STOP) begin
      tx_stream[m] = STREAM_STOPPED;
      tx_stop_ns[m] = $realtime;
      tx_stop_seq[m] = int'(flit_seq(flit));
      tx_quiet_cycles[m] = 0;
      tx_rejoin_ns[m] = -1.0;
      tx_reuse_ns[m] = -1.0;
      if (control[m])
        start_due(m, 0.0);
    end else begin
      if (tx_stream[m] != STREAM_SENDING)
        tx_stream_start[m] = tx_cycle;
      tx_stream[m] = STREAM_SENDING;
      if (kind != KIND_INIT && tx_rejoin_ns[m] >= 0.0 && tx_reuse_ns[m] < 0.0)
        tx_reuse_ns[m] = $realtime;
    end
  endfunction

  // An enabled module out of reset carries a flit in every link cycle, so
  // its stream must start soon after an enable, or after a STOP that left
  // while it was enabled again. CONTROL reaches core_clk within 4 cycles of
  // the write's response, two ring cycles after the data word. START_CYCLES
  // then covers the flit writer (three core_clk cycles), the FIFO crossing
  // and launch (three link cycles and the phase), the second entry of the
  // first read and one late synchronizer resolution.
  function automatic void start_due(input int m, input real control_ns);
    real due_ns;
    due_ns = $realtime + control_ns + START_CYCLES * link_period_ns;
    if (tx_start_due_ns[m] < 0.0)
      tx_start_from_ns[m] = $realtime;
    if (due_ns > tx_start_due_ns[m])
      tx_start_due_ns[m] = due_ns;
  endfunction

  function automatic void enable_seen(input bit [1:0] old_control, input bit [1:0] new_control);
    for (int m = 0; m < 2; m++)
      if (new_control[m] && !old_control[m])
        start_due(m, 2.0 * ring_period_ns + 4.0 * core_period_ns);
      else if (!new_control[m])
        tx_start_due_ns[m] = -1.0;
  endfunction

  function automatic void tx_start_check(input int m, input logic valid);
    real waited_ns;
    if (!control[m] || tx_wait_first[m])
      return;
    if (valid)
      tx_carried[m]++;
    if (tx_stream[m] == STREAM_SENDING || tx_start_due_ns[m] < 0.0)
      return;
    waited_ns = $realtime - tx_start_from_ns[m];
    if (valid) begin
      tx_starts[m]++;
      if (waited_ns > tx_start_worst_ns[m]) begin
        tx_start_worst_ns[m] = waited_ns;
        tx_start_limit_ns[m] = tx_start_due_ns[m] - tx_start_from_ns[m];
      end
      tx_start_due_ns[m] = -1.0;
    end else if ($realtime > tx_start_due_ns[m]) begin
      fail($sformatf("module %0d: valid still low %0.1f ns after its enable or its STOP, while enabled and out of reset (limit %0.1f ns)",
                     m, waited_ns, tx_start_due_ns[m] - tx_start_from_ns[m]));
    end
  endfunction

  // A count of zero means the check never ran, which must not pass.
  function automatic void tx_start_report();
    for (int m = 0; m < 2; m++) begin
      $display("tx valid module %s: %0d link cycles carried while enabled, %0d starts after an enable or STOP, latest %0.1f ns (limit %0.1f ns)",
               m == 0 ? "A" : "B", tx_carried[m], tx_starts[m], tx_start_worst_ns[m], tx_start_limit_ns[m]);
      if (tx_carried[m] == 0)
        fail($sformatf("tx valid module %s: nothing checked", m == 0 ? "A" : "B"));
    end
  endfunction

  // Joined masks received in the window after a STOP or a PHY reset are
  // ignored, so no IDLE or store flit may leave before the window ends.
  function automatic void open_window(input int m, input real start_ns);
    if (start_ns + IGNORE_CYCLES * core_period_ns > window_end_ns[m]) begin
      window_start_ns[m] = start_ns;
      window_end_ns[m]   = start_ns + IGNORE_CYCLES * core_period_ns;
    end
  endfunction

  function automatic void tx_flit(input int m, input logic [159:0] flit);
    logic [2:0] kind;
    kind = flit_kind(flit);
    tx_last_kind[m] = kind;
    tx_last_ns[m]   = $realtime;
    case (kind)
      KIND_STOP:
        open_window(m, $realtime - TX_FIFO_FLITS * link_period_ns);
      KIND_INIT: begin
        if (flit[8] && !tx_echo_ns.exists(int'(flit[31:24])))
          tx_echo_ns[int'(flit[31:24])] = $realtime;
        tx_number = int'(flit[23:16]);
        tx_echo   = flit[8] ? int'(flit[31:24]) : -1;
        if (watch_number >= 0 && watch_hit_ns < 0.0 && $realtime >= watch_from_ns
            && (tx_number != watch_number || tx_echo != watch_echo))
          watch_hit_ns = $realtime;
        if (stale_watch[m] == 1)
          stale_watch[m] = 2;
        if (echo_invalid_watch) begin
          echo_invalid_inits++;
          if (flit[8] && echo_valid_ns < 0.0)
            echo_valid_ns = $realtime;
        end
      end
      default:
        if ($realtime < window_end_ns[m])
          fail($sformatf("module %0d sent %s %0.1f ns into the %0d-cycle joined mask window of its STOP or PHY reset",
                         m, kind_name(kind), $realtime - window_start_ns[m], IGNORE_CYCLES));
    endcase
  endfunction

  // ==========================================================================
  // Receive pins
  // ==========================================================================

  always @(posedge rx_fclk_a)
    rx_sample(rx_a_valid, rx_a_data);

  always @(posedge rx_fclk_b)
    rx_sample(rx_b_valid, rx_b_data);

  function automatic void rx_sample(input logic valid, input logic [159:0] flit);
    bit [1:0] mask;
    if (!checks_on || valid !== 1'b1 || !flit_crc_ok(flit))
      return;
    case (flit_kind(flit))
      KIND_INIT: begin
        if (!rx_init_ns.exists(int'(flit[23:16])))
          rx_init_ns[int'(flit[23:16])] = $realtime;
        return;
      end
      KIND_IDLE:   mask = flit[9:8];
      KIND_HEADER: mask = flit[119:118];
      default:     return;
    endcase
    for (int m = 0; m < 2; m++)
      if (stale_watch[m] == 2 && mask[m])
        stale_masks[m]++;
  endfunction

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  typedef struct packed {
    logic        exact;
    logic [15:0] data;
  } ring_expect_t;

  ring_expect_t ring_expect [int];
  logic [15:0]  ring_seen [int];
  int           ring_edge = 0;
  int           ring_release_edge = -100;
  bit           ring_rst_before = 0;
  bit           ring_pending = 0;
  logic [15:0]  ring_pending_word = '0;
  int           ring_pending_edge = 0;
  int           ring_words_checked = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (out_of_reset(RESET_RING) && !ring_rst_before)
      ring_release_edge = ring_edge;
    ring_rst_before = out_of_reset(RESET_RING);
    if (checks_on)
      ring_output_check();
    ring_input_record();
  end

  always @(negedge ring_rst_n) begin
    ring_expect.delete();
    ring_pending = 0;
    enable_seen(control, 2'b11);
    control = 2'b11;
  end

  function automatic void ring_output_check();
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (!out_of_reset(RESET_RING)) begin
      if (ring_out_valid && in_reset(RESET_RING))
        fail("ring_out_valid high while ring_rst_n is low");
      return;
    end
    if (ring_expect.exists(ring_edge)) begin
      ring_expect_t expected;
      expected = ring_expect[ring_edge];
      ring_expect.delete(ring_edge);
      if (!ring_out_valid)
        fail($sformatf("ring word %h missing at ring cycle %0d", expected.data, ring_edge));
      else if (expected.exact && ring_out_data !== expected.data)
        fail($sformatf("ring word %h at ring cycle %0d, expected %h", ring_out_data, ring_edge, expected.data));
      ring_seen[ring_edge] = ring_out_data;
      ring_words_checked++;
    end else if (ring_out_valid) begin
      fail($sformatf("unexpected ring word %h at ring cycle %0d", ring_out_data, ring_edge));
    end
  endfunction

  // A word sampled at ring cycle k leaves at cycle k + 2. Words in the
  // first two cycles after ring_rst_n rises are dropped.
  function automatic void ring_input_record();
    bit handled;
    handled = ring_rst_before && ring_edge - ring_release_edge >= 2;
    if (ring_pending) begin
      ring_pending = 0;
      if (ring_in_valid && handled) begin
        ring_packet(ring_pending_word, ring_pending_edge, ring_in_data, ring_edge);
        return;
      end
      ring_expect[ring_pending_edge + 2] = {1'b1, ring_pending_word};
    end
    if (ring_in_valid && handled) begin
      ring_pending = 1;
      ring_pending_word = ring_in_data;
      ring_pending_edge = ring_edge;
    end
  endfunction

  function automatic void ring_packet(input logic [15:0] command, input int command_edge,
                                      input logic [15:0] data, input int data_edge);
    logic [1:0] op;
    logic [5:0] address;
    op = command[15:14];
    address = command[9:4];
    if (command[13:10] != NODE_ID || op > 1) begin
      ring_expect[command_edge + 2] = {1'b1, command};
      ring_expect[data_edge + 2]    = {1'b1, data};
      return;
    end
    ring_expect[command_edge + 2] = {1'b1, {op == 0 ? 2'd2 : 2'd3, command[13:0]}};
    if (op == 1 && address == REG_CONTROL) begin
      enable_seen(control, data[1:0]);
      control = data[1:0];
    end
    case (address)
      REG_ID:      ring_expect[data_edge + 2] = {1'b1, 16'h0D2D};
      REG_CONTROL: ring_expect[data_edge + 2] = {1'b1, {14'd0, control}};
      default:
        if (address > REG_TX_DISCARDS)
          ring_expect[data_edge + 2] = {1'b1, 16'h0000};
        else
          ring_expect[data_edge + 2] = {1'b0, 16'h0000};
    endcase
  endfunction

  // Drives words on consecutive ring cycles and returns the cycle at which
  // the design samples the first one.
  task automatic ring_drive(input logic [15:0] words [$], output int first_edge);
    @(negedge ring_clk);
    ring_drive_now(words, first_edge);
  endtask

  // From a falling edge of ring_clk
  task automatic ring_drive_now(input logic [15:0] words [$], output int first_edge);
    first_edge = ring_edge + 1;
    foreach (words[i]) begin
      ring_in_valid = 1;
      ring_in_data  = words[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data  = rng.next();
  endtask

  task automatic ring_wait_seen(input int edge_number);
    while (ring_edge < edge_number + 1)
      @(posedge ring_clk);
  endtask

  function automatic logic [15:0] command_word(input int op, input int node, input int address);
    return {2'(op), 4'(node), 6'(address), 4'd0};
  endfunction

  task automatic ring_read(input int address, output logic [15:0] value);
    logic [15:0] words [$];
    int          first;
    words = '{command_word(0, NODE_ID, address), 16'(rng.next())};
    ring_drive(words, first);
    ring_wait_seen(first + 3);
    if (!ring_seen.exists(first + 3))
      fail($sformatf("no response to the read of register %0d", address));
    value = ring_seen[first + 3];
  endtask

  task automatic ring_write(input int address, input logic [15:0] data, output logic [15:0] value);
    logic [15:0] words [$];
    int          first;
    words = '{command_word(1, NODE_ID, address), data};
    ring_drive(words, first);
    ring_wait_seen(first + 3);
    if (!ring_seen.exists(first + 3))
      fail($sformatf("no response to the write of register %0d", address));
    value = ring_seen[first + 3];
  endtask

  typedef struct {
    int status;
    int crc_errors;
    int link_errors;
    int restarts;
    int rx_discards;
    int tx_discards;
  } counters_t;

  // Waits out the refresh of the ring's copy first, from now or from the
  // time of the event that the counters must show.
  task automatic read_counters(output counters_t counters, input real since_ns = -1.0);
    logic [15:0] value;
    if (since_ns < 0.0)
      since_ns = $realtime;
    if (since_ns + REFRESH_NS + 100.0 > $realtime)
      #(since_ns + REFRESH_NS + 100.0 - $realtime);
    ring_read(REG_STATUS, value);
    counters.status = value;
    ring_read(REG_CRC_ERRORS, value);
    counters.crc_errors = value;
    ring_read(REG_LINK_ERRORS, value);
    counters.link_errors = value;
    ring_read(REG_RESTARTS, value);
    counters.restarts = value;
    ring_read(REG_RX_DISCARDS, value);
    counters.rx_discards = value;
    ring_read(REG_TX_DISCARDS, value);
    counters.tx_discards = value;
  endtask

  function automatic string counters_text(input counters_t counters);
    return $sformatf("STATUS %h CRC_ERRORS %0d LINK_ERRORS %0d RESTARTS %0d RX_DISCARDS %0d TX_DISCARDS %0d",
                     counters.status, counters.crc_errors, counters.link_errors,
                     counters.restarts, counters.rx_discards, counters.tx_discards);
  endfunction

  // STATUS of a settled link, with the far die's restart number as N
  function automatic int settled_status();
    bit [1:0] rx_joined;
    bit [1:0] far_joined;
    bit [1:0] phy_in_reset;
    rx_joined    = far_path();
    far_joined   = dut_path();
    phy_in_reset = {!phy_b_rst_n, !phy_a_rst_n};
    return {far.peer_number[7:0], phy_in_reset, far_joined, rx_joined, 2'(STATE_UP)};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit verbose = 0;

  function automatic void set_reset(input int which, input bit low);
    if (verbose)
      $display("%0.3f ns: %s %s", $realtime, reset_name(which), low ? "asserted" : "released");
    if (low)
      low_since_ns[which] = $realtime;
    else
      high_since_ns[which] = $realtime;
    case (which)
      RESET_CORE: begin
        if (low && core_rst_n) begin
          dut_to_far.mark_all(0);
          far_to_dut.mark_all(1);
          far.strict = 0;
        end
        if (low)
          window_end_ns = '{0.0, 0.0};
        core_rst_n = !low;
      end
      RESET_PHY_A: begin
        if (low) begin
          far.strict = 0;
          open_window(0, $realtime);
        end
        phy_a_rst_n = !low;
      end
      RESET_PHY_B: begin
        if (low) begin
          far.strict = 0;
          open_window(1, $realtime);
        end
        phy_b_rst_n = !low;
      end
      default:
        ring_rst_n = !low;
    endcase
  endfunction

  function automatic real minimum_length(input int which);
    return which == RESET_CORE ? CORE_RESET_NS : which == RESET_RING ? RING_RESET_NS : PHY_RESET_NS;
  endfunction

  function automatic string reset_name(input int which);
    case (which)
      RESET_CORE:  return "core_rst_n";
      RESET_PHY_A: return "phy_a_rst_n";
      RESET_PHY_B: return "phy_b_rst_n";
      default:     return "ring_rst_n";
    endcase
  endfunction

  task automatic pulse_reset(input int which, input real length_ns);
    fork
      begin
        set_reset(which, 1);
        #(length_ns);
        set_reset(which, 0);
      end
    join_none
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_link_up(input string what, input real timeout_ns = 4000.0,
                              input bit design_use = 1);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!link_is_up(design_use)) begin
      if ($realtime > deadline)
        fail($sformatf("link not up after %s: far die %s, joined %b of %b, design joined %b of %b and uses %b",
                       what, state_name(far.state), far.rx_joined, dut_path(),
                       far.far_mask, far_path(), dut_using()));
      #1;
    end
    far.strict = 1;
  endtask

  task automatic traffic(input int dut_percent, input int far_percent);
    ingress_limit   = -1;
    ingress_percent = dut_percent;
    far.gen_limit   = -1;
    far.gen_percent = far_percent;
  endtask

  task automatic random_traffic();
    traffic(rng.range(20, 100), rng.range(20, 100));
    egress_percent = rng.chance(30) ? rng.range(30, 90) : 100;
    far.egress_percent = rng.chance(30) ? rng.range(30, 90) : 100;
  endtask

  task automatic wait_progress(input string what, input int stores);
    real deadline;
    int  start_dut;
    int  start_far;
    deadline  = $realtime + 3000.0;
    start_dut = dut_released;
    start_far = far.total_released;
    while (dut_released - start_dut < stores || far.total_released - start_far < stores) begin
      if ($realtime > deadline)
        fail($sformatf("no traffic after %s: design released %0d, far die %0d", what,
                       dut_released - start_dut, far.total_released - start_far));
      #5;
    end
  endtask

  task automatic drain(input string what);
    real deadline;
    ingress_limit   = 0;
    far.gen_limit   = 0;
    egress_percent  = 100;
    egress_stall    = 0;
    far.egress_percent = 100;
    far.egress_stall   = 0;
    deadline = $realtime + 6000.0;
    while (dut_to_far.size() > dut_to_far.at_risk_count()
           || far_to_dut.size() > far_to_dut.at_risk_count()
           || mesh_in_valid) begin
      if ($realtime > deadline)
        fail($sformatf("%s: %0d stores from the design and %0d from the far die never released",
                       what, dut_to_far.size(), far_to_dut.size()));
      #10;
    end
    #300;
    void'(dut_to_far.drop_at_risk());
    void'(far_to_dut.drop_at_risk());
    if (dut_to_far.size() != 0 || far_to_dut.size() != 0)
      fail($sformatf("%s: stores outstanding after the drain", what));
  endtask

  // Counters of a link without errors since core_rst_n
  task automatic check_start_counters(input string what, input counters_t counters);
    if (counters.crc_errors != 0 || counters.link_errors != 0 || counters.rx_discards != 0
        || counters.tx_discards != 0 || counters.restarts != 0 || counters.status[15:8] != 1)
      fail($sformatf("%s: %s, expected no errors, restarts or discards and N = 1",
                     what, counters_text(counters)));
  endtask

  task automatic check_counters(input string what, input counters_t counters,
                                input int crc_errors, input int link_errors);
    if (counters.crc_errors != crc_errors || counters.link_errors != link_errors)
      fail($sformatf("%s: %s, expected CRC_ERRORS %0d LINK_ERRORS %0d", what,
                     counters_text(counters), crc_errors, link_errors));
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // Both ends offer stores from before the first cycle of mesh_in_ready, so
  // staging fills before the link is up. Every one of them must arrive.
  localparam int START_STORES = 100;

  task automatic start_traffic();
    ingress_limit   = START_STORES;
    ingress_percent = 100;
    far.gen_limit   = START_STORES;
    far.gen_percent = 100;
  endtask

  task automatic check_start();
    counters_t counters;
    real       deadline;
    wait_link_up("start");
    deadline = $realtime + 4000.0;
    while (ingress_limit != 0 || far.gen_limit != 0 || mesh_in_valid
           || dut_to_far.size() != 0 || far_to_dut.size() != 0) begin
      if ($realtime > deadline)
        fail($sformatf("start: %0d of %0d stores from the design and %0d of %0d from the far die released",
                       dut_to_far.released, START_STORES, far_to_dut.released, START_STORES));
      #10;
    end
    ingress_percent = 0;
    far.gen_percent = 0;
    read_counters(counters);
    $display("start: %s, far die held %0d INIT flits", counters_text(counters), far.held_inits);
    if (counters.status != settled_status())
      fail($sformatf("start: STATUS %h, expected %h", counters.status, settled_status()));
    check_start_counters("start", counters);
    if (far.total_restarts != 0)
      fail($sformatf("start: the far die restarted %0d times", far.total_restarts));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Both directions run at full rate with the egress always ready.
  // tx_link_cycles_per_store counts tx_clk cycles between the first and the
  // last of 1001 HEADER flits at the transmit pins. Headers of the full-rate
  // pattern repeat every five cycles per two stores, so an even window of
  // 1000 stores spans whole periods, and the resolution is 0.001.
  // rx_link_cycles_per_store takes the time between the first and the last
  // of 1001 transfers at the mesh egress, in link cycles. Each end is a
  // core_clk edge, so the end effect is below 0.941 ns over 1000 stores
  // (0.001 of a link cycle per store).
  localparam int FIGURE_STORES = 1000;

  task automatic test_workload();
    counters_t counters;
    real       tx_figure;
    real       rx_figure;
    real       deadline;
    int        far_restarts;

    wait_link_up("start");
    far_restarts = far.total_restarts;
    traffic(100, 100);
    wait_progress("start of traffic", 200);

    tx_headers.delete();
    release_ns.delete();
    measure_tx = 1;
    measure_release = 1;
    deadline = $realtime + 6000.0;
    while (tx_headers.size() <= FIGURE_STORES || release_ns.size() <= FIGURE_STORES) begin
      if ($realtime > deadline)
        fail($sformatf("workload: %0d headers sent and %0d stores released", tx_headers.size(), release_ns.size()));
      #10;
    end
    measure_tx = 0;
    measure_release = 0;
    tx_figure = real'(tx_headers[FIGURE_STORES] - tx_headers[0]) / real'(FIGURE_STORES);
    rx_figure = (release_ns[FIGURE_STORES] - release_ns[0]) / link_period_ns / real'(FIGURE_STORES);
    $display("FIGURE tx_link_cycles_per_store %0.3f", tx_figure);
    $display("FIGURE rx_link_cycles_per_store %0.3f", rx_figure);
    // window of full-rate traffic, for the power activity
    $display("FIGURE workload_start_ns %0.1f", release_ns[0]);
    $display("FIGURE workload_end_ns %0.1f", release_ns[FIGURE_STORES]);

    drain("workload");
    read_counters(counters);
    $display("workload counters: %s", counters_text(counters));
    if (counters.status != settled_status())
      fail($sformatf("workload: STATUS %h, expected %h", counters.status, settled_status()));
    check_start_counters("workload", counters);
    if (far.total_restarts != far_restarts)
      fail("workload: the far die restarted");
    if (tx_figure > 2.5 + 0.005 || rx_figure > 2.5 + 0.005)
      fail("workload: below one store per 2.5 link cycles");
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  // One store at a time from the far die, with random gaps, so that the
  // phases of rx_fclk_a, rx_fclk_b and core_clk vary from store to store.
  // Both ends of each sample are clock edges, so the figure is exact to the
  // 1 ps time step.
  task automatic test_latency();
    real limit;
    wait_link_up("start");
    traffic(0, 0);
    measure_latency = 1;
    for (int i = 0; i < 400; i++) begin
      int  target;
      real deadline;
      target = dut_released + 1;
      far.gen_limit = 1;
      far.gen_percent = 100;
      deadline = $realtime + 200.0;
      while (dut_released < target) begin
        if ($realtime > deadline)
          fail("latency: store not released within 200 ns");
        #1;
      end
      #(rng.uniform(3.0, 40.0));
    end
    measure_latency = 0;
    limit = 11.0 * core_period_ns + link_period_ns;
    $display("FIGURE release_latency_ns %0.3f", worst_latency_ns);
    $display("latency: worst %0.3f ns over %0d stores, limit %0.3f ns", worst_latency_ns, latency_samples, limit);
    if (worst_latency_ns > limit + 0.001)
      fail($sformatf("release latency %0.3f ns over 11 core_clk cycles plus one rx_fclk cycle", worst_latency_ns));
    drain("latency");
  endtask

  // ==========================================================================
  // Test: each reset alone, in traffic
  // ==========================================================================

  // core_rst_n, with a store offered from the first cycle after it
  task automatic core_reset_in_traffic();
    counters_t counters;
    traffic(100, 100);
    #(rng.uniform(10.0, 60.0));
    set_reset(RESET_CORE, 1);
    #(rng.uniform(20.0, 60.0));
    @(negedge core_clk);
    set_reset(RESET_CORE, 0);
    wait_link_up("core_rst_n");
    wait_progress("core_rst_n", 50);
    read_counters(counters);
    $display("after core_rst_n: %s", counters_text(counters));
    if (counters.status != settled_status())
      fail($sformatf("after core_rst_n: STATUS %h, expected %h", counters.status, settled_status()));
    check_start_counters("after core_rst_n", counters);
  endtask

  // core_rst_n while the far die sends nothing. P stays invalid until a far
  // INIT arrives (4.4), so every INIT sent until then has echo valid 0.
  localparam real SILENT_NS = 600.0;

  task automatic core_reset_far_silent();
    real release_ns;
    traffic(100, 100);
    wait_progress("before the silent far die case", 20);
    far.silent = '{1, 1};
    #(rng.uniform(10.0, 40.0));
    set_reset(RESET_CORE, 1);
    #(rng.uniform(20.0, 60.0));
    set_reset(RESET_CORE, 0);
    release_ns = $realtime;
    echo_invalid_inits = 0;
    echo_valid_ns = -1.0;
    echo_invalid_watch = 1;
    #(SILENT_NS);
    echo_invalid_watch = 0;
    $display("far die silent after core_rst_n: %0d INIT flits sent in %0.1f ns", echo_invalid_inits, SILENT_NS);
    if (echo_invalid_inits < 100)
      fail($sformatf("far die silent after core_rst_n: only %0d INIT flits sent in %0.1f ns",
                     echo_invalid_inits, SILENT_NS));
    if (echo_valid_ns >= 0.0)
      fail($sformatf("far die silent after core_rst_n: INIT with echo valid 1 sent %0.1f ns after the release, before any far INIT arrived",
                     echo_valid_ns - release_ns));
    far.silent = '{0, 0};
    wait_link_up("far die silent after core_rst_n");
    wait_progress("far die silent after core_rst_n", 50);
  endtask

  // Receive flits are dropped for the first two rx_fclk cycles after a PHY
  // reset and taken from the third. The far die sends a CRC error into the
  // second and the third, so exactly one of them is counted. The release
  // falls half a cycle away from the module's rx_fclk edges.
  task automatic rx_release_edges(input int m);
    counters_t baseline;
    counters_t after;
    real       first_edge_ns;
    int        applied;

    traffic(100, 100);
    wait_link_up($sformatf("before the release edges of module %0d", m));
    read_counters(baseline);
    first_edge_ns = far.next_out_edge(m, $realtime + 50.0);
    applied = far.pin_crc_applied;
    far.pin_crc_edges[m].push_back(first_edge_ns + link_period_ns);
    far.pin_crc_edges[m].push_back(first_edge_ns + 2.0 * link_period_ns);
    #(first_edge_ns - 0.5 * link_period_ns - PHY_RESET_NS - 4.0 - $realtime);
    set_reset(m == 0 ? RESET_PHY_A : RESET_PHY_B, 1);
    #(PHY_RESET_NS + 4.0);
    set_reset(m == 0 ? RESET_PHY_A : RESET_PHY_B, 0);
    #(first_edge_ns + 2.0 * link_period_ns + 0.1 - $realtime);
    if (far.pin_crc_applied != applied + 2)
      fail($sformatf("release edges of module %0d: %0d of 2 CRC errors sent, the far die was not sending",
                     m, far.pin_crc_applied - applied));
    read_counters(after, $realtime);
    $display("release edges of module %0d: CRC errors in rx_fclk cycles 2 and 3 after phy_%s_rst_n rose, CRC_ERRORS %0d to %0d",
             m, m == 0 ? "a" : "b", baseline.crc_errors, after.crc_errors);
    if (after.crc_errors != baseline.crc_errors + 1)
      fail($sformatf("release edges of module %0d: CRC_ERRORS rose by %0d for CRC errors in rx_fclk cycles 2 and 3 after the PHY reset, expected 1 (cycle 2 dropped, cycle 3 taken)",
                     m, after.crc_errors - baseline.crc_errors));
    wait_link_up($sformatf("release edges of module %0d", m));
    wait_progress($sformatf("release edges of module %0d", m), 20);
  endtask

  task automatic test_reset_each();
    counters_t   counters;
    logic [15:0] value;
    int          first;
    logic [15:0] words [$];

    wait_link_up("start");
    traffic(100, 100);
    wait_progress("start", 50);

    core_reset_in_traffic();
    core_reset_far_silent();

    // each PHY reset
    for (int which = RESET_PHY_A; which <= RESET_PHY_B; which++) begin
      counters_t baseline;
      read_counters(baseline);
      #(rng.uniform(10.0, 60.0));
      set_reset(which, 1);
      #(rng.uniform(20.0, 40.0));
      wait_link_up($sformatf("%s asserted", reset_name(which)));
      #(rng.uniform(50.0, 200.0));
      set_reset(which, 0);
      wait_link_up(reset_name(which));
      wait_progress(reset_name(which), 50);
      read_counters(counters);
      $display("after %s: %s", reset_name(which), counters_text(counters));
      if (counters.link_errors != baseline.link_errors || counters.restarts <= baseline.restarts
          || counters.crc_errors != baseline.crc_errors)
        fail($sformatf("after %s: %s, expected one restart or more and no errors",
                       reset_name(which), counters_text(counters)));
    end

    for (int m = 0; m < 2; m++)
      rx_release_edges(m);

    // ring_rst_n with module B disabled; CONTROL returns to both enabled
    ring_write(REG_CONTROL, 16'h0001, value);
    wait_link_up("CONTROL 1");
    read_counters(counters);
    set_reset(RESET_RING, 1);
    #(rng.uniform(160.0, 300.0));
    // packet in the first two cycles is dropped, the next one is answered
    words = '{command_word(1, NODE_ID, REG_CONTROL), 16'h0000,
              command_word(0, NODE_ID, REG_CONTROL), 16'h0000};
    @(negedge ring_clk);
    set_reset(RESET_RING, 0);
    ring_drive_now(words, first);
    if (first != ring_release_edge)
      fail($sformatf("ring packet not in the first cycle after ring_rst_n (cycle %0d, release %0d)",
                     first, ring_release_edge));
    ring_wait_seen(first + 5);
    if (!ring_seen.exists(first + 5) || ring_seen[first + 5] != 16'h0003)
      fail("CONTROL did not return to 3 after ring_rst_n");
    wait_link_up("ring_rst_n");
    wait_progress("ring_rst_n", 50);
    begin
      counters_t after;
      read_counters(after);
      $display("after ring_rst_n: %s", counters_text(after));
      if (after.restarts != counters.restarts || after.link_errors != counters.link_errors)
        fail("ring_rst_n disturbed the link");
    end
    drain("reset_each");
  endtask

  // ==========================================================================
  // Test: resets at their minimum lengths
  // ==========================================================================

  // Releases swept over four link cycles in steps that walk across both the
  // link and the core_clk phase.
  localparam int  SWEEP_POINTS = 16;
  localparam real SWEEP_STEP   = 0.27;

  task automatic sweep_release(input int which, input int point);
    real edge_ns;
    real release_ns_at;
    random_traffic();
    #(rng.uniform(20.0, 150.0));
    edge_ns = far.next_out_edge(0, $realtime + 2.0 * minimum_length(which));
    release_ns_at = edge_ns + point * SWEEP_STEP;
    #(release_ns_at - minimum_length(which) - $realtime);
    set_reset(which, 1);
    #(minimum_length(which));
    set_reset(which, 0);
    wait_link_up($sformatf("%s released %0.2f ns after an rx_fclk_a edge", reset_name(which),
                           point * SWEEP_STEP), 4000.0, 0);
    wait_progress(reset_name(which), 10);
  endtask

  // A read packet whose command word is sampled at the last cycle of
  // ring_rst_n (point 0) or at the first, third or fourth cycle after it.
  // Words are dropped before the third cycle. At point 2 a read of CONTROL is
  // dropped in the second cycle, and the word after it in the third cycle
  // is a read of ID that must be answered as a command.
  task automatic ring_sweep(input int point);
    logic [15:0] words [$];
    int          first;
    logic [15:0] value;
    if (point == 2)
      words = '{command_word(0, NODE_ID, REG_CONTROL), command_word(0, NODE_ID, REG_ID), 16'h0003};
    else
      words = '{command_word(0, NODE_ID, REG_ID), 16'h0000};
    set_reset(RESET_RING, 1);
    #(RING_RESET_NS);
    @(negedge ring_clk);
    if (point == 0) begin
      ring_in_valid = 1;
      ring_in_data  = words[0];
      @(posedge ring_clk);
      #1;
      set_reset(RESET_RING, 0);
      @(negedge ring_clk);
      ring_in_data = words[1];
      @(negedge ring_clk);
      ring_in_valid = 0;
    end else begin
      set_reset(RESET_RING, 0);
      repeat (point - 1)
        @(negedge ring_clk);
      ring_drive_now(words, first);
    end
    #(4 * ring_period_ns);
    ring_read(REG_ID, value);
  endtask

  task automatic test_reset_min();
    int order [4];
    wait_link_up("start");

    for (int which = RESET_CORE; which <= RESET_PHY_B; which++)
      for (int point = 0; point < SWEEP_POINTS; point++)
        sweep_release(which, point);

    for (int point = 0; point < 5; point++)
      ring_sweep(point);
    $display("reset_min: ring words checked %0d", ring_words_checked);

    // all together, each at its minimum
    for (int round = 0; round < 3; round++) begin
      random_traffic();
      #(rng.uniform(20.0, 150.0));
      for (int which = RESET_CORE; which <= RESET_RING; which++)
        pulse_reset(which, minimum_length(which));
      #(RING_RESET_NS + 1.0);
      wait_link_up("all resets together");
      wait_progress("all resets together", 10);
    end

    // apart, in random order and overlap
    order = '{0, 1, 2, 3};
    for (int round = 0; round < 4; round++) begin
      random_traffic();
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = rng.range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      #(rng.uniform(20.0, 150.0));
      foreach (order[i]) begin
        pulse_reset(order[i], minimum_length(order[i]));
        #(rng.uniform(0.0, 24.0));
      end
      #(RING_RESET_NS + 1.0);
      wait_link_up("resets apart");
      wait_progress("resets apart", 10);
    end

    // core_rst_n and both PHY resets released in the same instant
    random_traffic();
    #(rng.uniform(20.0, 150.0));
    for (int which = RESET_CORE; which <= RESET_PHY_B; which++)
      pulse_reset(which, CORE_RESET_NS);
    #(CORE_RESET_NS + 1.0);
    wait_link_up("core and PHY resets together");
    wait_progress("core and PHY resets together", 10);

    drain("reset_min");
  endtask

  // ==========================================================================
  // Test: module enable and module failures
  // ==========================================================================

  task automatic test_module_enable();
    logic [15:0] value;
    counters_t   baseline;
    counters_t   after;
    real         deadline;

    wait_link_up("start");
    traffic(100, 100);
    wait_progress("start", 50);
    read_counters(baseline);

    // disable and re-enable each module at full rate
    for (int m = 0; m < 2; m++)
      stop_and_rejoin(m);

    // disable and enable again in back-to-back packets
    for (int m = 0; m < 2; m++) begin
      logic [15:0] words [$];
      int          first;
      words = '{command_word(1, NODE_ID, REG_CONTROL), 16'(2'b11 ^ (1 << m)),
                command_word(1, NODE_ID, REG_CONTROL), 16'h0003};
      ring_drive(words, first);
      ring_wait_seen(first + 5);
      wait_link_up("quick disable and enable");
      wait_progress("quick disable and enable", 50);
    end

    // The same, with the first INIT flits after the enable corrupted. The
    // far die keeps sending joined masks that show the module until it has
    // taken the STOP, and with module B late some arrive after the enable.
    for (int m = 0; m < 2; m++)
      stale_mask_case(m);

    // both disabled: staging fills and the ingress stops, with stores offered
    // back to back and then with gaps
    staging_full("back to back");
    ring_write(REG_CONTROL, 16'h0003, value);
    wait_link_up("both enabled before the gaps");
    traffic(35, 100);
    wait_progress("both enabled before the gaps", 50);
    staging_full("with gaps");
    traffic(100, 100);

    // a restart with both disabled leaves the design in HANDSHAKE
    far.request_restart();
    #(REFRESH_NS + 200.0);
    ring_read(REG_STATUS, value);
    if (value[3:0] != 4'(STATE_HANDSHAKE))
      fail($sformatf("restart with both modules disabled: STATUS %h, expected HANDSHAKE with none joined", value));
    ring_write(REG_CONTROL, 16'h0003, value);
    wait_link_up("both enabled");
    wait_progress("both enabled", 50);
    baseline.restarts++;

    // a spurious DATA3 on a module after its STOP must be dropped
    far.enable[0] = 0;
    wait_link_up("far module A disabled");
    far.spurious_data3(0);
    #50;
    far.enable[0] = 1;
    wait_link_up("far module A enabled");
    wait_progress("spurious DATA3", 200);

    read_counters(after);
    $display("module enable: %s", counters_text(after));
    if (after.link_errors != baseline.link_errors || after.restarts != baseline.restarts
        || after.crc_errors != baseline.crc_errors)
      fail("module enables or a spurious DATA3 caused a link error or restart");

    // module resets in the middle of a store, on each side
    for (int m = 0; m < 2; m++) begin
      int headers;
      headers = tx_header_count[m];
      deadline = $realtime + 100.0;
      while (tx_header_count[m] == headers) begin
        if ($realtime > deadline)
          fail("no HEADER on the transmit pins");
        #0.25;
      end
      set_reset(m == 0 ? RESET_PHY_A : RESET_PHY_B, 1);
      #(rng.uniform(16.0, 40.0));
      set_reset(m == 0 ? RESET_PHY_A : RESET_PHY_B, 0);
      wait_link_up("design module reset mid-store");
      wait_progress("design module reset mid-store", 50);

      far.set_phy_reset(m, 1);
      #(rng.uniform(16.0, 40.0));
      far.set_phy_reset(m, 0);
      wait_link_up("far module reset mid-store");
      wait_progress("far module reset mid-store", 50);
    end

    // far transmitter of one module goes down without STOP
    for (int m = 0; m < 2; m++) begin
      far.silent[m] = 1;
      wait_link_up($sformatf("far module %0d down", m));
      wait_progress("far module down", 100);
      if (far.far_mask[m])
        fail("design joined a module whose far transmitter is down");
      far.silent[m] = 0;
      wait_link_up($sformatf("far module %0d back", m));
      wait_progress("far module back", 50);
    end

    drain("module_enable");
  endtask

  // Graceful disable of one module in traffic at full rate, then its rejoin.
  // Neither end may restart or count an error, and the other module carries
  // every store meanwhile.
  task automatic stop_and_rejoin(input int m);
    logic [15:0] value;
    counters_t   baseline;
    counters_t   after;
    int          stops;
    int          far_restarts;
    int          far_errors;
    int          released_before;
    int          released_alone;
    real         enable_ns;
    real         deadline;

    traffic(100, 100);
    wait_link_up($sformatf("before module %0d stop", m));
    wait_progress($sformatf("before module %0d stop", m), 50);
    read_counters(baseline);
    stops        = far.flits_received[KIND_STOP];
    far_restarts = far.total_restarts;
    far_errors   = far.peer_errors;
    tx_stop_ns[m] = -1.0;

    // STOP at the pins, taken by the far receiver
    ring_write(REG_CONTROL, 16'(2'b11 ^ (1 << m)), value);
    deadline = $realtime + 1000.0;
    while (tx_stop_ns[m] < 0.0 || far.rx_joined[m]) begin
      if ($realtime > deadline)
        fail($sformatf("module %0d stop: %s 1 us after the disable, far die joined %b",
                       m, tx_stop_ns[m] < 0.0 ? "no STOP at the pins" : "STOP sent", far.rx_joined));
      #1;
    end
    wait_link_up($sformatf("module %0d disabled", m));
    if (far.flits_received[KIND_STOP] != stops + 1)
      fail($sformatf("module %0d disabled: %0d STOP flits, expected one", m,
                     far.flits_received[KIND_STOP] - stops));

    // the other module alone
    released_before = far.total_released;
    wait_progress($sformatf("module %0d disabled", m), 100);
    released_alone = far.total_released - released_before;
    if (tx_stream[m] != STREAM_STOPPED || far.rx_joined[m])
      fail($sformatf("module %0d disabled: flits on it at the pins or far die joined %b", m, far.rx_joined));

    // rejoin: an INIT first, joined by the far die, then IDLE or store flits
    // once the joined mask window of the STOP has passed
    enable_ns = $realtime;
    ring_write(REG_CONTROL, 16'h0003, value);
    wait_link_up($sformatf("module %0d enabled", m));
    if (tx_rejoin_ns[m] < 0.0 || tx_reuse_ns[m] < 0.0)
      fail($sformatf("module %0d enabled: link up without an INIT and an IDLE or store flit on it after the STOP", m));
    if (far.joined_ns[m] < tx_rejoin_ns[m])
      fail($sformatf("module %0d enabled: far die joined it at %0.1f ns, before the INIT after the STOP at %0.1f ns",
                     m, far.joined_ns[m], tx_rejoin_ns[m]));
    wait_progress($sformatf("module %0d enabled", m), 100);

    read_counters(after);
    $display("stop and rejoin, module %0d: STOP (sequence %0d) at %0.1f ns, valid low for %0d link cycles, INIT %0.1f ns after the enable was written, joined by the far die %0.1f ns later, IDLE or store flits %0.1f ns after the STOP; %0d stores on the other module alone",
             m, tx_stop_seq[m], tx_stop_ns[m], tx_quiet_cycles[m], tx_rejoin_ns[m] - enable_ns,
             far.joined_ns[m] - tx_rejoin_ns[m], tx_reuse_ns[m] - tx_stop_ns[m], released_alone);
    if (after.link_errors != baseline.link_errors || after.restarts != baseline.restarts
        || after.crc_errors != baseline.crc_errors)
      fail($sformatf("module %0d stop and rejoin: %s, expected no change from %s",
                     m, counters_text(after), counters_text(baseline)));
    if (far.total_restarts != far_restarts || far.peer_errors != far_errors)
      fail($sformatf("module %0d stop and rejoin: the far die restarted %0d times and saw %0d errors",
                     m, far.total_restarts - far_restarts, far.peer_errors - far_errors));
  endtask

  // Each module in turn is stopped and enabled again, with a random wait
  // before each round, so that the first flits after the STOP meet the
  // transmit FIFO crossing at many core_clk and tx_clk phases.
  localparam int REJOIN_ROUNDS = 12;

  task automatic test_rejoin_late();
    counters_t counters;

    wait_link_up("start");
    traffic(100, 100);
    wait_progress("start", 50);

    for (int round = 0; round < REJOIN_ROUNDS; round++) begin
      #(rng.uniform(0.0, 2.0 * ring_period_ns));
      stop_and_rejoin(round % 2);
    end

    drain("rejoin_late");
    read_counters(counters);
    $display("rejoin_late: %0d rounds, %s", REJOIN_ROUNDS, counters_text(counters));
    if (counters.status != settled_status())
      fail($sformatf("rejoin_late: STATUS %h, expected %h", counters.status, settled_status()));
    check_start_counters("rejoin_late", counters);
  endtask

  task automatic staging_full(input string pattern);
    logic [15:0] value;
    int          ready_cycles;
    ring_write(REG_CONTROL, 16'h0000, value);
    #2000;
    ready_cycles = 0;
    repeat (200) begin
      @(posedge core_clk);
      if (mesh_in_ready)
        ready_cycles++;
    end
    if (ready_cycles != 0)
      fail($sformatf("both modules disabled, stores %s: mesh_in_ready high in %0d of 200 cycles after 2 us",
                     pattern, ready_cycles));
    if (dut_to_far.size() != STAGING_SLOTS)
      fail($sformatf("both modules disabled, stores %s: %0d stores staged, expected %0d",
                     pattern, dut_to_far.size(), STAGING_SLOTS));
  endtask

  localparam int STALE_INIT_FAULTS = 150;

  task automatic stale_mask_case(input int m);
    logic [15:0] words [$];
    int          first;
    int          crc_before;
    real         deadline;
    traffic(100, 100);
    wait_link_up("before the stale mask case");
    wait_progress("before the stale mask case", 20);
    crc_before = far.crc_errors;
    stale_masks[m] = 0;
    stale_watch[m] = 1;
    far.rx_init_faults[m] = STALE_INIT_FAULTS;
    words = '{command_word(1, NODE_ID, REG_CONTROL), 16'(2'b11 ^ (1 << m)),
              command_word(1, NODE_ID, REG_CONTROL), 16'h0003};
    ring_drive(words, first);
    deadline = $realtime + 2000.0;
    while (far.rx_init_faults[m] != 0) begin
      if ($realtime > deadline)
        fail($sformatf("stale masks: only %0d INIT flits on module %0d after its enable",
                       STALE_INIT_FAULTS - far.rx_init_faults[m], m));
      #1;
    end
    stale_watch[m] = 0;
    wait_link_up($sformatf("module %0d enabled with corrupted INIT flits", m));
    wait_progress("stale masks", 50);
    $display("stale masks: %0d joined masks showing module %0d arrived after its enable, %0d INIT flits corrupted",
             stale_masks[m], m, far.crc_errors - crc_before);
    if (stale_masks[m] == 0)
      fail($sformatf("stale masks: no joined mask showing module %0d arrived after its enable, with module B %0d link cycles late",
                     m, far.lag[1]));
  endtask

  // ==========================================================================
  // Test: link errors
  // ==========================================================================

  // The fault meets a joined module in every case. INIT faults are placed on
  // the first INIT after a far restart with the other module stopped, and
  // STOP faults on the STOP of a far module disable. A repeated INIT or STOP
  // arrives after the first copy has ended the joined state, so it is no
  // error.
  task automatic inject(input int m, input logic [2:0] kind, input int fault,
                        inout int expect_crc, inout int expect_link, output real applied_ns);
    int applied;
    int other;
    other = 1 - m;
    traffic(kind == KIND_IDLE ? 0 : 100, kind == KIND_IDLE ? 0 : 100);
    wait_link_up("previous fault");
    if (kind != KIND_IDLE)
      wait_progress("before fault", 5);
    else
      #30;
    applied = far.faults_applied;
    case (kind)
      KIND_INIT: begin
        far.enable[other] = 0;
        wait_link_up("far module stopped for an INIT fault");
        #30;
        far.inject(m, kind, fault);
        far.request_restart();
      end
      KIND_STOP: begin
        far.inject(m, kind, fault);
        far.enable[m] = 0;
      end
      default:
        far.inject(m, kind, fault);
    endcase
    while (far.faults_applied == applied)
      #1;
    applied_ns = $realtime;
    faults_injected++;
    if (fault == FAULT_CRC)
      expect_crc++;
    case (kind)
      KIND_INIT: if (fault != FAULT_REPEAT) expect_link++;
      KIND_STOP: if (fault != FAULT_REPEAT) expect_link++;
      default:   expect_link++;
    endcase
    #(rng.uniform(30.0, 100.0));
    far.enable = {1'b1, 1};
    wait_link_up($sformatf("%s fault %0d on module %0d", kind_name(kind), fault, m));
  endtask

  // The counters are read after every fault, so that a miss names the
  // fault that caused it. With both modules, module A's faults come first
  // and the expected counts run on into module B's.
  task automatic test_link_errors(input int first_module, input int last_module);
    counters_t counters;
    int        expect_crc;
    int        expect_link;
    real       applied_ns;
    expect_crc  = 0;
    expect_link = 0;
    wait_link_up("start");
    for (int m = first_module; m <= last_module; m++) begin
      for (int kind = 0; kind < 8; kind++)
        for (int fault = 0; fault < 4; fault++) begin
          inject(m, 3'(kind), fault, expect_crc, expect_link, applied_ns);
          read_counters(counters, applied_ns);
          check_counters($sformatf("%s on %s of module %0d", fault_name(fault), kind_name(3'(kind)), m),
                         counters, expect_crc, expect_link);
        end

      // On the first INIT of a far module enabled again, which is not joined.
      // That INIT joins the module, so only its repeat is a link error.
      for (int fault = 0; fault < 4; fault++) begin
        int applied;
        far.enable[m] = 0;
        wait_link_up("far module stopped");
        applied = far.faults_applied;
        far.inject(m, KIND_INIT, fault);
        far.enable[m] = 1;
        while (far.faults_applied == applied)
          #1;
        applied_ns = $realtime;
        faults_injected++;
        if (fault == FAULT_CRC)
          expect_crc++;
        if (fault == FAULT_REPEAT)
          expect_link++;
        wait_link_up("fault on an INIT of a module not joined");
        read_counters(counters, applied_ns);
        check_counters($sformatf("%s on an INIT of module %0d while not joined", fault_name(fault), m),
                       counters, expect_crc, expect_link);
      end
    end
    traffic(100, 100);
    wait_progress("faults", 100);
    drain("link_errors");
    read_counters(counters);
    $display("link errors on modules %0d to %0d: %s", first_module, last_module, counters_text(counters));
    check_counters("link errors", counters, expect_crc, expect_link);
    if (counters.restarts < expect_link)
      fail("fewer restarts than link errors");
  endtask

  // ==========================================================================
  // Test: far die restarts and resets
  // ==========================================================================

  task automatic test_far_restart();
    counters_t   baseline;
    counters_t   after;
    logic [15:0] value;
    int          released_before_reset;
    int          lost_before;
    int          low;
    int          high;

    wait_link_up("start");
    traffic(100, 100);
    wait_progress("start", 50);
    read_counters(baseline);

    // far restarts in traffic
    for (int i = 0; i < 6; i++) begin
      #(rng.uniform(20.0, 200.0));
      far.request_restart();
      #5;
      wait_link_up("far restart");
      wait_progress("far restart", 20);
    end

    // ring RESTART: one restart for two writes while it reads 1
    read_counters(baseline);
    begin
      logic [15:0] words [$];
      int          first;
      words = '{command_word(1, NODE_ID, REG_RESTART), 16'h0001,
                command_word(1, NODE_ID, REG_RESTART), 16'h0001};
      ring_drive(words, first);
      ring_wait_seen(first + 5);
      if (ring_seen[first + 3] != 16'h0001 || ring_seen[first + 5] != 16'h0001)
        fail($sformatf("RESTART write responses %h %h, expected 1 and 1",
                       ring_seen[first + 3], ring_seen[first + 5]));
    end
    wait_link_up("ring restart");
    wait_progress("ring restart", 20);
    read_counters(after);
    ring_read(REG_RESTART, value);
    if (value != 0)
      fail("RESTART still reads 1 after the restart");
    if (after.restarts != baseline.restarts + 1)
      fail($sformatf("ring restart: RESTARTS went from %0d to %0d, expected one more",
                     baseline.restarts, after.restarts));

    // stale echo on module A: the design must join only module B
    far.stale_echo_value = far.peer_number;
    far.stale_echo_cycles[0] = 2500;
    far.request_restart();
    #1300;
    ring_read(REG_STATUS, value);
    if (value[3:0] != 4'b1011)
      fail($sformatf("stale echo on module A: STATUS %h, expected UP with only module B joined", value));
    if (far.far_mask != 2'b10)
      fail($sformatf("stale echo on module A: design joined %b", far.far_mask));
    wait_link_up("stale echo");
    wait_progress("stale echo", 20);

    // far core reset in traffic: link reset at the design
    read_counters(baseline);
    lost_before = far_to_dut.lost;
    #(rng.uniform(20.0, 200.0));
    released_before_reset = far.total_released;
    #50;
    far.set_core_reset(1);
    #(rng.uniform(16.0, 40.0));
    far.set_core_reset(0);
    wait_link_up("far core reset");
    wait_progress("far core reset", 100);
    read_counters(after);
    $display("far core reset: lost %0d to the far die and %0d from it; %s",
             dut_to_far.lost, far_to_dut.lost - lost_before, counters_text(after));
    // Every store the design had staged is discarded and counted. Those the
    // far die released in its last 50 ns may not have been reported yet.
    low  = dut_to_far.lost;
    high = dut_to_far.lost + far.total_released - released_before_reset;
    if (after.tx_discards - baseline.tx_discards < low || after.tx_discards - baseline.tx_discards > high)
      fail($sformatf("far core reset: TX_DISCARDS rose by %0d, expected %0d to %0d",
                     after.tx_discards - baseline.tx_discards, low, high));
    far.sent_bounds(far_to_dut.lost_serials, lost_before, low, high);
    if (after.rx_discards - baseline.rx_discards < low || after.rx_discards - baseline.rx_discards > high)
      fail($sformatf("far core reset: RX_DISCARDS rose by %0d, expected %0d to %0d",
                     after.rx_discards - baseline.rx_discards, low, high));
    // One restart for the valid low and at most one for the link reset. An
    // INIT with restart number 0 that arrives late on the lagging module
    // must not cause another.
    if (after.restarts - baseline.restarts < 1 || after.restarts - baseline.restarts > 2)
      fail($sformatf("far core reset: RESTARTS rose by %0d, expected 1 or 2",
                     after.restarts - baseline.restarts));

    held_far_restart();
    held_far_reset();
    handshake_far_restart();
    fresh_init_echo();
    core_reset_in_traffic();
    drain("far_restart");
  endtask

  function automatic int next_number(input int number);
    return number >= 255 ? 1 : number + 1;
  endfunction

  // Waits for the first INIT with a restart number at the receive pins
  task automatic wait_init_arrival(input string what, input int number, output real arrival_ns);
    real deadline;
    deadline = $realtime + 500.0;
    while (!rx_init_ns.exists(number)) begin
      if ($realtime > deadline)
        fail($sformatf("%s: no INIT with restart number %0d from the far die", what, number));
      #1;
    end
    arrival_ns = rx_init_ns[number];
  endtask

  // Watches the design's INIT flits from now on for a restart number or
  // echo other than its present ones
  function automatic void watch_init(input int echo);
    watch_number  = tx_number;
    watch_echo    = echo;
    watch_from_ns = $realtime;
    watch_hit_ns  = -1.0;
  endfunction

  // The far die restarts twice, the second time while the design still
  // holds the number of the first. Until the hold ends, the design keeps
  // its restart number and echoes the first number. After it, the design
  // restarts (in UP) or echoes the second number (in HANDSHAKE) within
  // DETECT_NS. The far die repeats its INIT, so a design that misses one
  // still meets this.
  localparam real DETECT_NS = 100.0;

  task automatic held_far_restart();
    int  first;
    int  second;
    real arrival_ns;
    real second_ns;
    real earliest_ns;

    // the present number outlives its hold
    #(HOLD_CYCLES * core_period_ns + 20.0);
    first  = next_number(far.restart_number);
    second = next_number(first);
    rx_init_ns.delete(first);
    rx_init_ns.delete(second);
    far.request_restart();
    wait_init_arrival("held far restart", first, arrival_ns);
    earliest_ns = arrival_ns + HOLD_CYCLES * core_period_ns;

    // The design restarts on the first number. Once it echoes that number or
    // is back in UP, and the far die can take a request, comes the second.
    #20;
    while (!((tx_echo == first || dut_using() != 0)
             && (far.state == STATE_HANDSHAKE || far.state == STATE_UP))) begin
      if ($realtime > arrival_ns + 200.0)
        fail("held far restart: the design was still in DRAIN 200 ns after the restart, so the second one cannot fall within the hold");
      #1;
    end
    watch_init(first);
    far.request_restart();
    wait_init_arrival("held far restart", second, second_ns);
    while (watch_hit_ns < 0.0 && $realtime < earliest_ns + DETECT_NS + 10.0)
      #1;

    $display("held far restart: number %0d arrived at %0.1f ns and %0d at %0.1f ns, hold ends at %0.1f ns; design number %0d echo %0d until %0.1f ns",
             first, arrival_ns, second, second_ns, earliest_ns, watch_number, first, watch_hit_ns);
    watch_number = -1;
    if (watch_hit_ns < 0.0)
      fail($sformatf("held far restart: restart number %0d not taken %0.1f ns after the hold ended",
                     second, DETECT_NS));
    if (watch_hit_ns < earliest_ns)
      fail($sformatf("held far restart: restart number %0d taken %0.1f ns after number %0d arrived, within the %0d-cycle hold",
                     second, watch_hit_ns - arrival_ns, first, HOLD_CYCLES));
    if (watch_hit_ns > earliest_ns + DETECT_NS)
      fail($sformatf("held far restart: restart number %0d taken %0.1f ns after the hold ended, limit %0.1f ns",
                     second, watch_hit_ns - earliest_ns, DETECT_NS));

    wait_link_up("held far restart");
    wait_progress("held far restart", 50);
  endtask

  // The far die restarts and resets its core soon after, while the design
  // still holds the new restart number. The design must not echo restart
  // number 0 before the hold ends. It is in HANDSHAKE by then, so taking the
  // INIT with number 0 starts a restart within DETECT_NS. Module B of the
  // far die is kept silent, because its valid low after the core reset would
  // reach a lagging module late and restart the design on its own.
  task automatic held_far_reset();
    counters_t baseline;
    counters_t after;
    int        number;
    real       arrival_ns;
    real       earliest_ns;
    real       deadline;

    far.silent[1] = 1;
    wait_link_up("far module B silent");
    read_counters(baseline);
    number = next_number(far.restart_number);
    rx_init_ns.delete(number);
    far.request_restart();
    wait_init_arrival("held far reset", number, arrival_ns);
    earliest_ns = arrival_ns + HOLD_CYCLES * core_period_ns;

    #(rng.uniform(40.0, 80.0));
    rx_init_ns.delete(0);
    tx_echo_ns.delete(0);
    far.set_core_reset(1);
    #(rng.uniform(16.0, 40.0));
    far.set_core_reset(0);
    #(earliest_ns - $realtime);
    if (tx_echo != number)
      fail($sformatf("held far reset: the design echoed %0d instead of %0d when the hold ended, so it cannot be timed",
                     tx_echo, number));
    watch_init(number);
    while (watch_hit_ns < 0.0 && $realtime < earliest_ns + DETECT_NS + 10.0)
      #1;
    watch_number = -1;
    if (watch_hit_ns < 0.0)
      fail($sformatf("held far reset: restart number 0 not taken %0.1f ns after the hold ended", DETECT_NS));
    deadline = $realtime + 3000.0;
    while (!tx_echo_ns.exists(0)) begin
      if ($realtime > deadline)
        fail("held far reset: the design never echoed restart number 0");
      #1;
    end
    $display("held far reset: restart number %0d arrived at %0.1f ns and 0 at %0.1f ns, hold ends at %0.1f ns; INIT changed at %0.1f ns, echo 0 sent at %0.1f ns",
             number, arrival_ns, rx_init_ns.exists(0) ? rx_init_ns[0] : -1.0, earliest_ns,
             watch_hit_ns, tx_echo_ns[0]);
    if (tx_echo_ns[0] < earliest_ns)
      fail($sformatf("held far reset: echo 0 sent %0.1f ns after restart number %0d arrived, within the %0d-cycle hold",
                     tx_echo_ns[0] - arrival_ns, number, HOLD_CYCLES));

    wait_link_up("held far reset");
    wait_progress("held far reset", 100);
    read_counters(after);
    $display("held far reset: %s", counters_text(after));
    if (after.restarts - baseline.restarts < 1 || after.restarts - baseline.restarts > 3)
      fail($sformatf("held far reset: RESTARTS rose by %0d, expected 1 to 3",
                     after.restarts - baseline.restarts));
    far.silent[1] = 0;
    wait_link_up("far module B back");
    wait_progress("far module B back", 50);
  endtask

  // The far die goes UP and sends stores while the design is still in
  // HANDSHAKE with module A joined, then restarts. The design must restart
  // too (4.4 rule 2), or the far die's replay meets stores that it has
  // already taken. The design is held in HANDSHAKE by the joined mask window
  // of a STOP on module A just before its own ring restart, which makes it
  // ignore the far die's joined mask for 1024 cycles. Module B is disabled
  // at both ends, so its lag plays no part.
  task automatic handshake_far_restart();
    counters_t   baseline;
    counters_t   after;
    logic [15:0] value;
    logic [15:0] words [$];
    int          first;
    int          number;
    int          far_first;
    int          far_second;
    int          lost_before;
    int          released_at_up;
    real         up_ns;
    real         hold_end_ns;
    real         deadline;

    ring_write(REG_CONTROL, 16'h0001, value);
    far.enable[1] = 0;
    traffic(100, 100);
    wait_link_up("module A alone");
    wait_progress("module A alone", 20);
    read_counters(baseline);
    lost_before = far_to_dut.lost;
    number     = next_number(baseline.status[15:8]);
    far_first  = next_number(far.restart_number);
    far_second = next_number(far_first);
    rx_init_ns.delete(far_first);
    rx_init_ns.delete(far_second);

    // STOP and enable on module A, then the ring restart
    words = '{command_word(1, NODE_ID, REG_CONTROL), 16'h0000,
              command_word(1, NODE_ID, REG_CONTROL), 16'h0001,
              command_word(1, NODE_ID, REG_RESTART), 16'h0001};
    ring_drive(words, first);
    ring_wait_seen(first + 7);

    // far die UP on the design's joined module A
    deadline = $realtime + 1000.0;
    while (!(far.state == STATE_UP && far.far_mask[0] && far.restart_number == far_first)) begin
      if ($realtime > deadline)
        fail($sformatf("restart in HANDSHAKE: far die %s with restart number %0d and joined mask %b 1 us after the ring restart",
                       state_name(far.state), far.restart_number, far.far_mask));
      #1;
    end
    up_ns = $realtime;
    released_at_up = dut_released;

    // Stores of the far die's session are taken, and its next restart
    // number will arrive after the design's hold of far_first.
    hold_end_ns = rx_init_ns[far_first] + HOLD_CYCLES * core_period_ns;
    while (dut_released - released_at_up < 2 || $realtime < hold_end_ns - 30.0) begin
      if (dut_uses(0) || $realtime > window_end_ns[0] - 300.0)
        fail($sformatf("restart in HANDSHAKE: not reached, design %s, %0d stores released since the far die went UP at %0.1f ns, window ends at %0.1f ns",
                       dut_uses(0) ? "UP" : "in HANDSHAKE", dut_released - released_at_up,
                       up_ns, window_end_ns[0]));
      #1;
    end
    if (tx_number != number || tx_echo != far_first)
      fail($sformatf("restart in HANDSHAKE: design sends INIT %0d echo %0d, expected %0d echo %0d",
                     tx_number, tx_echo, number, far_first));
    $display("restart in HANDSHAKE: design N %0d in HANDSHAKE, far die UP at %0.1f ns with number %0d, %0d stores released, window ends at %0.1f ns",
             number, up_ns, far_first, dut_released - released_at_up, window_end_ns[0]);
    far.request_restart();

    // the first INIT that echoes the far die's new number
    deadline = $realtime + 600.0;
    while (tx_echo != far_second) begin
      if (dut_uses(0))
        fail("restart in HANDSHAKE: the design went UP before it took the far die's new restart number");
      if ($realtime > deadline)
        fail($sformatf("restart in HANDSHAKE: the design did not echo restart number %0d within 600 ns", far_second));
      #1;
    end
    $display("restart in HANDSHAKE: design echoes %0d with N %0d at %0.1f ns", far_second, tx_number, $realtime);
    if (tx_number == number)
      fail($sformatf("restart in HANDSHAKE: design took far restart number %0d with module A joined and kept N = %0d, without a restart",
                     far_second, number));

    wait_link_up("restart in HANDSHAKE");
    wait_progress("restart in HANDSHAKE", 50);
    read_counters(after);
    $display("restart in HANDSHAKE: %s", counters_text(after));
    if (after.restarts != baseline.restarts + 2 || after.status[15:8] != next_number(number)
        || after.link_errors != baseline.link_errors)
      fail($sformatf("restart in HANDSHAKE: %s, expected RESTARTS %0d, N %0d and LINK_ERRORS %0d",
                     counters_text(after), baseline.restarts + 2, next_number(number),
                     baseline.link_errors));
    if (far_to_dut.lost != lost_before)
      fail($sformatf("restart in HANDSHAKE: %0d stores of the far die lost", far_to_dut.lost - lost_before));

    ring_write(REG_CONTROL, 16'h0003, value);
    far.enable[1] = 1;
    wait_link_up("both modules again");
    wait_progress("both modules again", 50);
  endtask

  // A far die in FRESH sends INIT flits with restart number 0 that echo the
  // design's N. They must not join a module (4.4 rule 4). A CRC error is a
  // link error only on a joined module, and STATUS shows the joined state.
  // The far die ignores the design's INIT flits meanwhile, so that it stays
  // in FRESH. Its move to N = 1 afterwards must not restart the design.
  task automatic fresh_init_echo();
    counters_t baseline;
    counters_t after;
    int        number;
    real       deadline;
    real       applied_ns;

    wait_link_up("before the FRESH echo case");
    traffic(100, 100);
    wait_progress("before the FRESH echo case", 20);

    far.set_core_reset(1);
    far.rx_init_faults = '{1000000, 1000000};
    #(rng.uniform(16.0, 40.0));
    far.set_core_reset(0);

    // design in HANDSHAKE with P = 0 and a settled N
    deadline = $realtime + 3000.0;
    number = -1;
    while (number < 0) begin
      if (tx_echo == 0) begin
        number = tx_number;
        #300;
        if (tx_echo != 0 || tx_number != number)
          number = -1;
      end
      if ($realtime > deadline)
        fail("FRESH echo: the design did not settle in HANDSHAKE after the far core reset");
      #1;
    end
    read_counters(baseline);
    if (baseline.status[3:0] != 4'(STATE_HANDSHAKE) || baseline.status[15:8] != number)
      fail($sformatf("FRESH echo: %s before the echo, expected HANDSHAKE, none joined, N %0d",
                     counters_text(baseline), number));

    far.stale_echo_value = number;
    far.stale_echo_cycles = '{20000, 20000};
    #(far.lag[1] * link_period_ns + 100.0);
    far.inject(0, KIND_INIT, FAULT_CRC);
    while (far.fault_queue.size() != 0)
      #1;
    applied_ns = $realtime;
    faults_injected++;
    read_counters(after, applied_ns);
    $display("FRESH echo: design N %0d, far die sends INIT 0 echo %0d; %s", number, number, counters_text(after));
    if (after.status[3:0] != 4'(STATE_HANDSHAKE) || after.status[15:8] != number)
      fail($sformatf("FRESH echo: STATUS %h, expected HANDSHAKE with no module joined and N %0d; an INIT with restart number 0 joined a module",
                     after.status, number));
    if (after.crc_errors != baseline.crc_errors + 1 || after.link_errors != baseline.link_errors
        || after.restarts != baseline.restarts)
      fail($sformatf("FRESH echo: %s after a CRC error, expected CRC_ERRORS %0d, LINK_ERRORS %0d, RESTARTS %0d",
                     counters_text(after), baseline.crc_errors + 1, baseline.link_errors, baseline.restarts));

    // the far die answers and moves to N = 1
    far.stale_echo_cycles = '{0, 0};
    far.rx_init_faults = '{0, 0};
    wait_link_up("FRESH echo");
    wait_progress("FRESH echo", 50);
    read_counters(after);
    $display("FRESH echo: link up, %s", counters_text(after));
    if (after.restarts != baseline.restarts || after.status[15:8] != number)
      fail($sformatf("FRESH echo: %s, expected RESTARTS %0d and N %0d; the far die's move to N = 1 restarted the design",
                     counters_text(after), baseline.restarts, number));
  endtask

  // ==========================================================================
  // Test: module skew
  // ==========================================================================

  // Module B is delayed further in small steps, then module A, so that the
  // skew walks from module B 8.4 link cycles late to module A 3.5 cycles
  // late. Flits of one bank group from both modules then meet in one core
  // cycle at some step for every group, with either module ahead.
  localparam int  SKEW_STEPS_B = 30;
  localparam int  SKEW_STEPS_A = 70;
  localparam real SKEW_STEP_NS = 0.17;
  localparam real SKEW_HOLD_NS = 80.0;

  task automatic skew_sweep();
    int released_before;
    traffic(100, 100);
    released_before = dut_released;
    for (int step = 0; step < SKEW_STEPS_B + SKEW_STEPS_A; step++) begin
      far.stretch_ns[step < SKEW_STEPS_B ? 1 : 0] = SKEW_STEP_NS;
      #(SKEW_HOLD_NS);
      if (step % 10 == 9)
        wait_progress($sformatf("skew sweep at module B %0.2f ns late",
                                far.skew_ns[1] + far.stretched_ns[1] - far.skew_ns[0] - far.stretched_ns[0]), 10);
    end
    $display("skew sweep: module B from %0.2f to %0.2f ns late, %0d stores released",
             far.skew_ns[1] - far.skew_ns[0],
             far.skew_ns[1] + far.stretched_ns[1] - far.skew_ns[0] - far.stretched_ns[0],
             dut_released - released_before);
  endtask

  task automatic test_skew();
    counters_t counters;
    int        start;
    real       start_ns;
    real       rate;
    wait_link_up("start");
    traffic(100, 100);
    wait_progress("start", 100);
    start = dut_released;
    start_ns = $realtime;
    #1500;
    rate = ($realtime - start_ns) / link_period_ns / real'(dut_released - start);
    $display("skew: %0.3f link cycles per store at the egress with module B %0.2f ns late",
             rate, far.skew_ns[1] - far.skew_ns[0]);
    if (rate > 2.5 + 0.02)
      fail("skew: receive rate below one store per 2.5 link cycles");
    far.request_restart();
    wait_link_up("restart with skew");
    wait_progress("restart with skew", 100);
    far.inject(1, KIND_DATA2, FAULT_CRC);
    #100;
    wait_link_up("CRC error with skew");
    wait_progress("CRC error with skew", 100);
    skew_sweep();
    drain("skew");
    read_counters(counters);
    $display("skew counters: %s", counters_text(counters));
    check_counters("skew", counters, 1, 1);
  endtask

  // ==========================================================================
  // Test: egress stalls
  // ==========================================================================

  task automatic test_egress_stall();
    logic [15:0] value;
    counters_t   baseline;
    counters_t   after;
    int          start;
    wait_link_up("start");
    traffic(100, 100);

    // random ready
    egress_percent = 50;
    #2000;
    wait_progress("random mesh_out_ready", 100);

    // stall longer than 128 stores while the design transmits at full rate
    egress_percent = 100;
    egress_stall = 700;
    start = far.total_released;
    #(700 * core_period_ns);
    if (far.total_released - start < 128)
      fail($sformatf("egress stall: only %0d stores reached the far die", far.total_released - start));
    wait_progress("long stall", 100);

    // far restart while complete stores wait at the stalled egress
    read_counters(baseline);
    egress_stall = 100000;
    #400;
    far.request_restart();
    #300;
    // the design waits in DRAIN, where a ring restart request is dropped
    ring_write(REG_RESTART, 16'h0001, value);
    #200;
    egress_stall = 0;
    wait_link_up("restart with a stalled egress");
    wait_progress("restart with a stalled egress", 100);
    read_counters(after);
    ring_read(REG_RESTART, value);
    if (value != 0)
      fail("RESTART request in DRAIN still pending");
    $display("egress stall: %s", counters_text(after));
    if (after.restarts != baseline.restarts + 1)
      fail($sformatf("restart with a stalled egress: RESTARTS went from %0d to %0d, expected one more",
                     baseline.restarts, after.restarts));

    // random ready with short stalls
    for (int i = 0; i < 20; i++) begin
      egress_percent = rng.range(20, 100);
      egress_stall = rng.range(0, 300);
      #(rng.uniform(50.0, 300.0));
    end
    drain("egress_stall");
  endtask

  // ==========================================================================
  // Test: configuration ring
  // ==========================================================================

  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] words [$];
    int          first;
    counters_t   counters;

    wait_link_up("start");
    traffic(50, 50);

    // every address, read and written
    for (int address = 0; address < 64; address++) begin
      ring_read(address, value);
      if (address > REG_TX_DISCARDS && value != 0)
        fail($sformatf("unlisted address %0d reads %h", address, value));
    end
    ring_write(REG_ID, 16'hFFFF, value);
    ring_write(REG_CONTROL, 16'hFFFC, value);
    wait_link_up("CONTROL 0");
    ring_write(REG_CONTROL, 16'hFFFF, value);
    wait_link_up("CONTROL 3");
    for (int address = REG_STATUS; address < 64; address++)
      ring_write(address, 16'(rng.next()), value);
    ring_write(REG_RESTART, 16'h0000, value);
    wait_link_up("register writes");

    // settled values
    read_counters(counters);
    $display("ring: %s", counters_text(counters));
    if (counters.status != settled_status())
      fail($sformatf("STATUS %h, expected %h", counters.status, settled_status()));
    check_start_counters("after register writes", counters);

    // requests for other nodes, responses, reserved bits and lone words
    for (int node = 0; node < 16; node++) begin
      words = '{{2'(node % 4), 4'(node), 6'(rng.next()), 4'(rng.next())}, 16'(rng.next())};
      if (node == NODE_ID)
        words[0][15:14] = 2'd2;
      ring_drive(words, first);
    end
    words = '{command_word(0, NODE_ID, REG_ID) | 16'h000A, 16'h5555};
    ring_drive(words, first);
    words = '{command_word(0, NODE_ID, REG_CONTROL)};
    ring_drive(words, first);
    words = '{command_word(3, NODE_ID, REG_CONTROL), 16'h0000};
    ring_drive(words, first);

    // back-to-back packets
    words.delete();
    for (int i = 0; i < 12; i++) begin
      words.push_back(command_word(i % 2, rng.chance(50) ? NODE_ID : rng.range(0, 15),
                                   rng.chance(70) ? rng.range(0, 8) : rng.range(9, 63)));
      words.push_back(words[$][14] && words[$][9:4] == REG_CONTROL ? 16'h0003 : 16'(rng.next()));
    end
    ring_drive(words, first);
    ring_wait_seen(first + words.size() + 2);

    // STATUS shows a module in PHY reset
    set_reset(RESET_PHY_B, 1);
    #(REFRESH_NS + 100.0);
    ring_read(REG_STATUS, value);
    if (value[7:6] != 2'b10)
      fail($sformatf("STATUS %h while phy_b_rst_n is low", value));
    set_reset(RESET_PHY_B, 0);
    wait_link_up("phy_b_rst_n");

    // counter refresh within 1 us
    begin
      int crc_before;
      real injected_ns;
      ring_read(REG_CRC_ERRORS, value);
      crc_before = value;
      far.inject(0, KIND_DATA1, FAULT_CRC);
      while (far.fault_queue.size() != 0)
        #1;
      injected_ns = $realtime;
      wait_link_up("CRC error");
      #(REFRESH_NS - ($realtime - injected_ns) + 20.0);
      ring_read(REG_CRC_ERRORS, value);
      if (value != crc_before + 1)
        fail($sformatf("CRC_ERRORS %0d more than 1 us after an error, expected %0d", value, crc_before + 1));
    end
    $display("ring: %0d words checked", ring_words_checked);
    drain("ring");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real skew_b_ps;

    dut_to_far = new("design to far die");
    far_to_dut = new("far die to design");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if ($test$plusargs("late_sync="))
      tx_valid_low_edge = 4;
    far.verbose = verbose;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941;
    rng = new(longint'(seed));

    tx_phase_ns   = rng.uniform(0.05, 0.95);
    ring_phase_ns = rng.uniform(0.5, 9.5);
    far.seed      = longint'(seed) * 7 + 3;
    far.phase_ns  = rng.uniform(0.05, 0.95);
    far.skew_ns[1] = rng.uniform(-0.3, 0.3);
    // Module B late by three link cycles and a fraction puts the flits of
    // both modules into the same bank group in almost every cycle.
    if (test_name == "skew")
      far.skew_ns[1] = 3.3;
    if ($value$plusargs("skew_b_ps=%f", skew_b_ps))
      far.skew_ns[1] = skew_b_ps / 1000.0;
    if (far.skew_ns[1] < 0.0) begin
      far.skew_ns[0] = -far.skew_ns[1];
      far.skew_ns[1] = 0.0;
    end
    // Module B of the far die late by up to 200 link cycles in each
    // direction. The stale mask and held restart number cases need it.
    if (test_name == "module_enable")
      far.lag[1] = 120;
    if (test_name == "far_restart")
      far.lag[1] = 190;
    void'($value$plusargs("lag_b=%d", far.lag[1]));
    if (far.lag[1] != 0)
      $display("module B lags by %0d link cycles", far.lag[1]);
    far.core_period_ns = core_period_ns;
    far.drain_extra = 6;
    far.sb_accept   = far_to_dut;
    far.sb_release  = dut_to_far;

    $display("test %s seed %0d: core_clk %0.3f ns, tx_clk phase %0.3f ns, rx_fclk_a %0.3f ns, rx_fclk_b %0.3f ns",
             test_name, seed, core_period_ns, tx_phase_ns,
             far.phase_ns + far.skew_ns[0], far.phase_ns + far.skew_ns[1]);

    clocks_on = 1;
    start_traffic();
    far.start();

    // Power-on resets, released apart. Checks start once every clock has
    // had two edges in reset, since flops may start at any value.
    #(2.0 * ring_period_ns + 1.0);
    checks_on = 1;
    #(rng.uniform(0.0, 10.0));
    set_reset(RESET_CORE, 0);
    #(rng.uniform(0.0, 10.0));
    set_reset(RESET_PHY_A, 0);
    #(rng.uniform(0.0, 10.0));
    set_reset(RESET_PHY_B, 0);
    #(RING_RESET_NS);
    set_reset(RESET_RING, 0);
    repeat (3)
      @(posedge ring_clk);
    check_start();

    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "reset_each":    test_reset_each();
      "reset_min":     test_reset_min();
      "module_enable": test_module_enable();
      "rejoin_late":   test_rejoin_late();
      "link_errors":   test_link_errors(0, 1);
      "link_errors_a": test_link_errors(0, 0);
      "link_errors_b": test_link_errors(1, 1);
      "far_restart":   test_far_restart();
      "skew":          test_skew();
      "egress_stall":  test_egress_stall();
      "ring":          test_ring();
      default:         fail({"unknown test ", test_name});
    endcase

    $display("summary: design accepted %0d stores, far die released %0d; far die accepted %0d, design released %0d",
             dut_accepted, far.total_released, far.total_accepted, dut_released);
    $display("summary: %0d faults injected, far die restarts %0d, lost in link resets %0d and %0d",
             faults_injected, far.total_restarts, dut_to_far.lost, far_to_dut.lost);
    tx_edges_a.report();
    tx_edges_b.report();
    tx_start_report();
    pass();
  end

  // Watchdog on simulated time
  initial begin
    #150000;
    fail($sformatf("watchdog: test %s still running", test_name));
  end

endmodule
