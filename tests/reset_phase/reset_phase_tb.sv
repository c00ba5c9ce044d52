`timescale 1ns/1ps
// ============================================================================
// reset_phase_tb.sv  Core and PHY resets at every phase of tx_clk
// ============================================================================

module reset_phase_tb;
  import d2d_pkg::*;

  // Reset kinds
  localparam int RESET_CORE  = 0;
  localparam int RESET_PHY_A = 1;
  localparam int RESET_PHY_B = 2;

  // Reset lengths and watchdog
  localparam real ASSERT_NS     = 0.200;
  localparam real CORE_RESET_NS = 160.0;
  localparam real PHY_RESET_NS  = 16.0;
  localparam real WATCHDOG_NS   = 20000.0;

  // INIT stream after a release
  localparam int FIRST_INIT_CYCLES = 12;
  localparam int STREAM_FLITS      = 4;

  // Reset phases after a tx_clk rise, ps
  int phases_ps [$] = '{0, 1, 3, 50, 100, 150, 200, 250, 300, 350, 400, 450,
                        500, 550, 600, 650, 700, 750, 800, 850, 900, 950, 999};

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE:  return "core_rst_n";
      RESET_PHY_A: return "phy_a_rst_n";
      default:     return "phy_b_rst_n";
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk  = 0;
  logic rx_fclk_a = 0;
  logic rx_fclk_b = 0;
  logic tx_clk    = 0;
  logic ring_clk  = 0;

  // 941 ps as 470 ps low and 471 ps high, so that no edge is rounded
  always begin
    #0.470 core_clk = 1;
    #0.471 core_clk = 0;
  end

  initial begin
    #0.137;
    forever #0.500 rx_fclk_a = ~rx_fclk_a;
  end

  initial begin
    #0.293;
    forever #0.500 rx_fclk_b = ~rx_fclk_b;
  end

  // The rise time is written before the edge, so that a pin change in the
  // edge's time step is never judged against the edge before it.
  real tx_rise_ns = -1.0;

  initial begin
    #0.411;
    forever begin
      tx_rise_ns = $realtime;
      tx_clk     = 1;
      #0.500;
      tx_clk     = 0;
      #0.500;
    end
  end

  initial begin
    #1.730;
    forever #5.000 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // The resets start high and fall together, so that every asynchronous
  // clear sees a falling edge.
  logic         core_rst_n  = 1;
  logic         phy_a_rst_n = 1;
  logic         phy_b_rst_n = 1;
  logic         ring_rst_n  = 1;

  // Mesh stop
  logic         mesh_in_valid  = 0;
  wire          mesh_in_ready;
  logic [45:0]  mesh_in_addr   = '0;
  logic [63:0]  mesh_in_mask   = '0;
  logic [511:0] mesh_in_data   = '0;
  wire          mesh_out_valid;
  logic         mesh_out_ready = 1;
  wire  [45:0]  mesh_out_addr;
  wire  [63:0]  mesh_out_mask;
  wire  [511:0] mesh_out_data;

  // PHY modules
  logic         rx_a_valid = 0;
  logic [159:0] rx_a_data  = '0;
  logic         rx_b_valid = 0;
  logic [159:0] rx_b_data  = '0;
  wire          tx_fclk_a, tx_a_valid, tx_fclk_b, tx_b_valid;
  wire  [159:0] tx_a_data, tx_b_data;

  // Ring, idle
  logic [3:0]   ring_node_id  = 4'd6;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  // Scan, functional mode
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

  // ==========================================================================
  // Locked edge monitors
  // ==========================================================================

  // The ring stays idle, so CONTROL keeps its reset value
  bit [1:0] control   = 2'b11;
  bit       checks_on = 0;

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

  // ==========================================================================
  // Transmit pins against the tx_clk rise
  // ==========================================================================

  // Case and change counts
  string case_name           = "power-up";
  int    cases [3]           = '{0, 0, 0};
  int    valid_changes [2]   = '{0, 0};
  int    valid_falls [2]     = '{0, 0};
  int    data_changes [2]    = '{0, 0};
  int    off_edge [2]        = '{0, 0};
  real   valid_change_ns [2] = '{-1.0, -1.0};
  real   data_change_ns [2]  = '{-1.0, -1.0};

  // A gate netlist can settle a pin more than once in a time step, so each
  // pin counts one change per time step.
  function automatic void pin_changed(input int m, input bit valid_pin);
    string pin;
    pin = $sformatf("tx_%s_%s", m == 0 ? "a" : "b", valid_pin ? "valid" : "data");
    if (!checks_on)
      return;
    if (valid_pin) begin
      if (valid_change_ns[m] == $realtime)
        return;
      valid_change_ns[m] = $realtime;
      valid_changes[m]++;
      if ((m == 0 ? tx_a_valid : tx_b_valid) === 1'b0)
        valid_falls[m]++;
    end else begin
      if (data_change_ns[m] == $realtime)
        return;
      data_change_ns[m] = $realtime;
      data_changes[m]++;
    end

    // Edge check
    if ($realtime != tx_rise_ns) begin
      off_edge[m]++;
      $display("EDGE FAIL %0.3f ns: %s changed %0.0f ps after the last rising edge of tx_clk, case %s",
               $realtime, pin, ($realtime - tx_rise_ns) * 1000.0, case_name);
    end
  endfunction

  always @(tx_a_valid) pin_changed(0, 1);
  always @(tx_a_data)  pin_changed(0, 0);
  always @(tx_b_valid) pin_changed(1, 1);
  always @(tx_b_data)  pin_changed(1, 0);

  // ==========================================================================
  // INIT stream
  // ==========================================================================

  // Flits at the falling edge
  int           init_run [2]  = '{0, 0};
  logic [159:0] last_flit [2] = '{'0, '0};
  bit   [1:0]   first_due     = 2'b00;

  function automatic void stream_sample(input int m, input logic valid, input logic [159:0] flit);
    // First flit after a release
    if (first_due[m] && valid === 1'b1) begin
      first_due[m] = 0;
      if (flit_kind(flit) != KIND_INIT || flit_seq(flit) != 0)
        fail($sformatf("module %s: first flit after the release is %s with sequence %0d, expected INIT with 0, case %s",
                       m == 0 ? "A" : "B", kind_name(flit_kind(flit)), flit_seq(flit), case_name));
    end

    // INIT flits in a row, each new
    if (valid === 1'b1 && flit_kind(flit) == KIND_INIT && flit_crc_ok(flit) && flit !== last_flit[m])
      init_run[m]++;
    else
      init_run[m] = 0;
    last_flit[m] = flit;
  endfunction

  always @(negedge tx_clk) begin
    stream_sample(0, tx_a_valid, tx_a_data);
    stream_sample(1, tx_b_valid, tx_b_data);
  end

  // First INIT, then a stream, on both modules
  task automatic wait_streams(input string released);
    int       cycles;
    bit [1:0] started;
    cycles  = 0;
    started = 2'b00;
    while (init_run[0] < STREAM_FLITS || init_run[1] < STREAM_FLITS) begin
      // One ps after the falling edge, once stream_sample has run
      @(negedge tx_clk);
      #0.001;
      cycles++;
      for (int m = 0; m < 2; m++) begin
        if (init_run[m] > 0)
          started[m] = 1;
        if (!started[m] && cycles >= FIRST_INIT_CYCLES)
          fail($sformatf("module %s: no INIT within %0d tx_clk cycles of the release of %s, case %s",
                         m == 0 ? "A" : "B", FIRST_INIT_CYCLES, released, case_name));
      end
      if (cycles >= FIRST_INIT_CYCLES + STREAM_FLITS)
        fail($sformatf("no INIT stream on both modules %0d tx_clk cycles after the release of %s, case %s",
                       cycles, released, case_name));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  function automatic void set_reset(input int kind, input logic value);
    case (kind)
      RESET_CORE:  core_rst_n  = value;
      RESET_PHY_A: phy_a_rst_n = value;
      default:     phy_b_rst_n = value;
    endcase
  endfunction

  task automatic run_case(input int kind, input int phase_ps);
    bit [1:0] reached;
    int       falls_before [2];
    reached = kind == RESET_CORE ? 2'b11 : kind == RESET_PHY_A ? 2'b01 : 2'b10;

    // Assertion at the phase
    @(posedge tx_clk);
    if (phase_ps > 0)
      #(real'(phase_ps) / 1000.0);
    case_name       = $sformatf("%s at %0d ps", reset_name(kind), phase_ps);
    falls_before[0] = valid_falls[0];
    falls_before[1] = valid_falls[1];
    set_reset(kind, 0);

    // Valid fallen and low at the release
    #(kind == RESET_CORE ? CORE_RESET_NS : PHY_RESET_NS);
    for (int m = 0; m < 2; m++) begin
      if (reached[m] && (valid_falls[m] == falls_before[m] || (m == 0 ? tx_a_valid : tx_b_valid) !== 1'b0))
        fail($sformatf("module %s: valid not low at the release of %s, case %s",
                       m == 0 ? "A" : "B", reset_name(kind), case_name));
    end

    // Release and restart
    set_reset(kind, 1);
    first_due = reached;
    wait_streams(reset_name(kind));
    cases[kind]++;
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  bit reported = 0;

  function automatic void report();
    int failures;
    reported = 1;
    failures = off_edge[0] + off_edge[1];
    $display("cases core_rst_n %0d, phy_a_rst_n %0d, phy_b_rst_n %0d, total %0d of %0d",
             cases[RESET_CORE], cases[RESET_PHY_A], cases[RESET_PHY_B],
             cases[RESET_CORE] + cases[RESET_PHY_A] + cases[RESET_PHY_B], 3 * phases_ps.size());
    for (int m = 0; m < 2; m++)
      $display("pins module %s: %0d valid changes (%0d falls), %0d data changes, %0d off the tx_clk rise",
               m == 0 ? "A" : "B", valid_changes[m], valid_falls[m], data_changes[m], off_edge[m]);
    if (bench_failed)
      $display("RESET_PHASE FAIL: the run ended early");
    else if (failures > 0)
      $display("RESET_PHASE FAIL: %0d pin changes off the tx_clk rise", failures);
    else
      $display("RESET_PHASE PASS");
  endfunction

  // A fail() of the bench or a monitor ends the run before the last case
  final
    if (!reported)
      report();

  // ==========================================================================
  // Main
  // ==========================================================================

  // Every transmit flop is cleared once the PHY resets have run their
  // length, so the checks start there, with the core reset still low.
  initial begin
    // Power-up resets
    #(ASSERT_NS);
    core_rst_n  = 0;
    phy_a_rst_n = 0;
    phy_b_rst_n = 0;
    ring_rst_n  = 0;

    #(PHY_RESET_NS);
    phy_a_rst_n = 1;
    phy_b_rst_n = 1;
    checks_on   = 1;

    // Core and ring release
    #(CORE_RESET_NS - PHY_RESET_NS);
    core_rst_n = 1;
    ring_rst_n = 1;
    first_due  = 2'b11;
    wait_streams("the power-up resets");

    // Phase sweep
    for (int kind = RESET_CORE; kind <= RESET_PHY_B; kind++)
      foreach (phases_ps[i])
        run_case(kind, phases_ps[i]);

    // Closing checks
    tx_edges_a.report();
    tx_edges_b.report();
    if (cases[RESET_CORE] + cases[RESET_PHY_A] + cases[RESET_PHY_B] == 0)
      fail("no case run");
    for (int m = 0; m < 2; m++)
      if (valid_changes[m] == 0 || data_changes[m] == 0)
        fail($sformatf("module %s: transmit pins never changed", m == 0 ? "A" : "B"));
    report();
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: cases still running");
  end

endmodule
