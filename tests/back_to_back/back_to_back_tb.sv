`timescale 1ns/1ps
// ============================================================================
// back_to_back_tb.sv  Two designs back to back, rate against lag
// ============================================================================

module back_to_back_tb;
  import d2d_pkg::KIND_HEADER;
  import d2d_pkg::flit_kind;
  import d2d_pkg::store_t;

  // Clocks
  localparam real CORE_PERIOD_NS = 1.0 / 1.0625;
  localparam real LINK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;

  // Traffic and window
  localparam real WARM_NS     = 4000.0;
  localparam real WINDOW_NS   = 20000.0;
  localparam real FIRST_NS    = 8000.0;
  localparam int  LINE_LENGTH = 256;

  // End 0 is the left design and end 1 the right one
  int  lag_b  = 0;
  int  flight = 0;
  int  seed   = 1;
  bit  failed = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BACK_TO_BACK FAIL %0.3f ns: %s", $realtime, reason);
    end
    $finish;
  endfunction

  function automatic string end_name(input int e);
    return e == 0 ? "left" : "right";
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned state = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'(next() >> 11) / 9007199254740992.0;
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_clk [2]    = '{0, 0};
  logic       tx_clk [2]      = '{0, 0};
  logic       ring_clk        = 0;
  logic       core_rst_n [2]  = '{1, 1};
  logic       phy_a_rst_n [2] = '{1, 1};
  logic       phy_b_rst_n [2] = '{1, 1};
  logic       ring_rst_n [2]  = '{1, 1};
  real        core_phase_ns [2];
  real        tx_phase_ns [2];
  bit         clocks_on = 0;

  // Edges at exact multiples of the half period, so the rates are exact
  task automatic run_clock(input int e, input bit is_core);
    real   half_ns;
    real   phase_ns;
    longint edge_count;
    half_ns  = (is_core ? CORE_PERIOD_NS : LINK_PERIOD_NS) / 2.0;
    phase_ns = is_core ? core_phase_ns[e] : tx_phase_ns[e];
    edge_count = 0;
    #(phase_ns);
    forever begin
      if (is_core)
        core_clk[e] = ~core_clk[e];
      else
        tx_clk[e] = ~tx_clk[e];
      edge_count++;
      #(phase_ns + real'(edge_count) * half_ns - $realtime);
    end
  endtask

  initial begin
    wait (clocks_on);
    fork
      run_clock(0, 1);
      run_clock(1, 1);
      run_clock(0, 0);
      run_clock(1, 0);
    join_none
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Designs and links
  // ==========================================================================

  logic         mesh_in_ready [2];
  logic         mesh_out_valid [2];
  logic [45:0]  mesh_out_addr [2];
  logic [63:0]  mesh_out_mask [2];
  logic [511:0] mesh_out_data [2];

  // Indexed [end][module]
  logic         tx_fclk [2][2];
  logic         tx_valid [2][2];
  logic [159:0] tx_data [2][2];

  logic         ring_out_valid [2];
  logic [15:0]  ring_out_data [2];
  logic [15:0]  scan_out [2];

  for (genvar e = 0; e < 2; e++) begin : g_end
    logic         mesh_in_valid;
    logic [45:0]  mesh_in_addr;
    logic [63:0]  mesh_in_mask;
    logic [511:0] mesh_in_data;

    lanner_d2d u_design (
      .core_clk       (core_clk[e]),
      .core_rst_n     (core_rst_n[e]),
      .mesh_in_valid  (mesh_in_valid),
      .mesh_in_ready  (mesh_in_ready[e]),
      .mesh_in_addr   (mesh_in_addr),
      .mesh_in_mask   (mesh_in_mask),
      .mesh_in_data   (mesh_in_data),
      .mesh_out_valid (mesh_out_valid[e]),
      .mesh_out_ready (1'b1),
      .mesh_out_addr  (mesh_out_addr[e]),
      .mesh_out_mask  (mesh_out_mask[e]),
      .mesh_out_data  (mesh_out_data[e]),
      .rx_fclk_a      (tx_fclk[1-e][0]),
      .rx_a_valid     (g_module[0].valid),
      .rx_a_data      (g_module[0].data),
      .tx_fclk_a      (tx_fclk[e][0]),
      .tx_a_valid     (tx_valid[e][0]),
      .tx_a_data      (tx_data[e][0]),
      .rx_fclk_b      (tx_fclk[1-e][1]),
      .rx_b_valid     (g_module[1].valid),
      .rx_b_data      (g_module[1].data),
      .tx_fclk_b      (tx_fclk[e][1]),
      .tx_b_valid     (tx_valid[e][1]),
      .tx_b_data      (tx_data[e][1]),
      .tx_clk         (tx_clk[e]),
      .phy_a_rst_n    (phy_a_rst_n[e]),
      .phy_b_rst_n    (phy_b_rst_n[e]),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n[e]),
      .ring_node_id   (4'(e + 1)),
      .ring_in_valid  (1'b0),
      .ring_in_data   (16'd0),
      .ring_out_valid (ring_out_valid[e]),
      .ring_out_data  (ring_out_data[e]),
      .scan_en        (1'b0),
      .scan_in        (16'd0),
      .scan_mode      (1'b0),
      .scan_out       (scan_out[e])
    );

    // Each module's flits from the other end are sampled in the middle of
    // their link cycle, delayed by the flight time and the module's lag, and
    // change on the falling edge of the forwarded clock, half a cycle from
    // the capturing edge.
    for (genvar m = 0; m < 2; m++) begin : g_module
      logic         valid;
      logic [159:0] data;
      logic [160:0] line [LINE_LENGTH];
      int           write_index = 0;

      initial begin
        valid = 0;
        data  = '0;
        foreach (line[i])
          line[i] = '0;
      end

      always @(negedge tx_fclk[1-e][m]) begin
        int lag;
        lag = flight + (m == 1 ? lag_b : 0);
        line[write_index] = {tx_valid[1-e][m], tx_data[1-e][m]};
        {valid, data} <= line[(write_index - lag + LINE_LENGTH) % LINE_LENGTH];
        write_index = (write_index + 1) % LINE_LENGTH;
      end
    end
  end

  // ==========================================================================
  // Mesh traffic
  // ==========================================================================

  store_t sent [2][$];
  int     released [2] = '{0, 0};
  real    first_release_ns [2] = '{-1.0, -1.0};
  bit     traffic_on = 0;

  function automatic store_t make_store();
    store_t store;
    store.addr = 46'(next());
    store.mask = next();
    for (int i = 0; i < 8; i++)
      store.data[i*64 +: 64] = next();
    return store;
  endfunction

  // Ingress offers a new store in every core_clk cycle
  for (genvar e = 0; e < 2; e++) begin : g_traffic
    initial begin
      g_end[e].mesh_in_valid = 0;
      {g_end[e].mesh_in_addr, g_end[e].mesh_in_mask, g_end[e].mesh_in_data} = make_store();
    end

    always @(posedge core_clk[e]) begin
      if (traffic_on && g_end[e].mesh_in_valid && mesh_in_ready[e]) begin
        sent[e].push_back({g_end[e].mesh_in_addr, g_end[e].mesh_in_mask, g_end[e].mesh_in_data});
        {g_end[e].mesh_in_addr, g_end[e].mesh_in_mask, g_end[e].mesh_in_data} <= make_store();
      end
      g_end[e].mesh_in_valid <= traffic_on;
    end

    // Egress is always ready, and every store must be the next one sent
    always @(posedge core_clk[e]) begin
      if (core_rst_n[e] && mesh_out_valid[e]) begin
        store_t store;
        store_t expected;
        store = {mesh_out_addr[e], mesh_out_mask[e], mesh_out_data[e]};
        if (sent[1-e].size() == 0)
          fail($sformatf("%s egress released a store that was never sent", end_name(e)));
        expected = sent[1-e].pop_front();
        if (store != expected)
          fail($sformatf("%s egress store %0d: addr %h mask %h, expected addr %h mask %h%s",
                         end_name(e), released[e], store.addr, store.mask, expected.addr,
                         expected.mask, store.data == expected.data ? "" : ", data differs"));
        released[e]++;
        if (first_release_ns[e] < 0.0)
          first_release_ns[e] = $realtime;
      end
    end
  end

  // ==========================================================================
  // Window counts
  // ==========================================================================

  // Indexed by sending end: its tx_clk cycles and HEADER flits, and the
  // receiving end's rx_fclk_a cycles and releases
  bit measure = 0;
  int tx_cycles [2]   = '{0, 0};
  int tx_headers [2]  = '{0, 0};
  int rx_cycles [2]   = '{0, 0};
  int rx_released [2] = '{0, 0};

  for (genvar e = 0; e < 2; e++) begin : g_count
    always @(posedge tx_clk[e]) begin
      if (measure) begin
        tx_cycles[e]++;
        for (int m = 0; m < 2; m++)
          if (tx_valid[e][m] && flit_kind(tx_data[e][m]) == KIND_HEADER)
            tx_headers[e]++;
      end
    end

    always @(posedge tx_fclk[e][0])
      if (measure)
        rx_cycles[e]++;

    always @(posedge core_clk[1-e])
      if (measure && mesh_out_valid[1-e])
        rx_released[e]++;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real start_ns;
    void'($value$plusargs("lag_b=%d", lag_b));
    void'($value$plusargs("flight=%d", flight));
    void'($value$plusargs("seed=%d", seed));
    if (lag_b < 0 || flight < 0 || lag_b + flight >= LINE_LENGTH)
      fail($sformatf("lag_b %0d and flight %0d outside 0 to %0d", lag_b, flight, LINE_LENGTH - 1));
    state = state ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    void'(next());

    for (int e = 0; e < 2; e++) begin
      core_phase_ns[e] = uniform(0.0, CORE_PERIOD_NS);
      tx_phase_ns[e]   = uniform(0.0, LINK_PERIOD_NS);
    end
    $display("lag_b %0d flight %0d seed %0d: core_clk phases %0.3f %0.3f ns, tx_clk phases %0.3f %0.3f ns",
             lag_b, flight, seed, core_phase_ns[0], core_phase_ns[1], tx_phase_ns[0], tx_phase_ns[1]);
    // Resets fall before the first clock edge, since flops start at random
    // values
    #0.1;
    for (int e = 0; e < 2; e++) begin
      core_rst_n[e]  = 0;
      phy_a_rst_n[e] = 0;
      phy_b_rst_n[e] = 0;
      ring_rst_n[e]  = 0;
    end
    #0.1;
    clocks_on = 1;

    // Every clock has two edges in reset, then each reset is released
    // apart at both ends
    #(2.0 * RING_PERIOD_NS + 1.0);
    for (int e = 0; e < 2; e++) begin
      #(uniform(0.0, 10.0));
      core_rst_n[e] = 1;
      #(uniform(0.0, 10.0));
      phy_a_rst_n[e] = 1;
      #(uniform(0.0, 10.0));
      phy_b_rst_n[e] = 1;
      ring_rst_n[e] = 1;
    end
    traffic_on = 1;

    start_ns = $realtime;
    while (first_release_ns[0] < 0.0 || first_release_ns[1] < 0.0) begin
      if ($realtime > start_ns + FIRST_NS)
        fail($sformatf("no store released within %0.0f ns (left %0d, right %0d)",
                       FIRST_NS, released[0], released[1]));
      #10;
    end

    #(WARM_NS);
    measure = 1;
    #(WINDOW_NS);
    measure = 0;

    for (int e = 0; e < 2; e++)
      if (tx_headers[e] == 0 || rx_released[e] == 0)
        fail($sformatf("%s to %s: %0d headers and %0d releases in the window",
                       end_name(e), end_name(1 - e), tx_headers[e], rx_released[e]));
    $display("BACK_TO_BACK PASS lag_b %0d flight %0d seed %0d: left to right tx %0.3f rx %0.3f, right to left tx %0.3f rx %0.3f, stores checked %0d %0d",
             lag_b, flight, seed,
             real'(tx_cycles[0]) / real'(tx_headers[0]), real'(rx_cycles[0]) / real'(rx_released[0]),
             real'(tx_cycles[1]) / real'(tx_headers[1]), real'(rx_cycles[1]) / real'(rx_released[1]),
             released[1], released[0]);
    $finish;
  end

endmodule
