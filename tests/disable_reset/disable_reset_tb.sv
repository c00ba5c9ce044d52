`timescale 1ns/1ps
// ============================================================================
// disable_reset_tb.sv  Disabled modules stay silent across a core reset
// ============================================================================

module disable_reset_tb;
  import d2d_pkg::KIND_INIT;
  import d2d_pkg::KIND_STOP;
  import d2d_pkg::kind_name;

  // Reset lengths and watchdog
  localparam real ASSERT_NS     = 0.200;
  localparam real CORE_RESET_NS = 160.0;
  localparam real PHY_RESET_NS  = 16.0;
  localparam real WATCHDOG_NS   = 80000.0;

  // Limits in tx_clk cycles
  localparam int FIRST_INIT_CYCLES = 12;
  localparam int STOP_CYCLES       = 200;
  localparam int QUIET_CYCLES      = 600;

  // Ring node and CONTROL
  localparam logic [3:0] NODE         = 4'd6;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;

  // Cases: CONTROL values in turn, reset delays after the write
  localparam int  CASES         = 24;
  localparam real DELAY_FIRST   = 300.0;
  localparam real DELAY_STEP    = 137.213;
  localparam real DELAY_SPAN    = 1200.0;
  localparam int  PHASES_NEEDED = 8;
  localparam int  PHASE_BIN_PS  = 50;

  logic [1:0] control_order [4] = '{2'b01, 2'b10, 2'b00, 2'b11};

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit failed = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("DISABLE_RESET FAIL %0.3f ns: %s", $realtime, reason);
    end
    $finish;
  endfunction

  function automatic string module_name(input int m);
    return m == 0 ? "A" : "B";
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk  = 0;
  logic rx_fclk_a = 0;
  logic rx_fclk_b = 0;
  logic tx_clk    = 0;
  logic ring_clk  = 0;

  real core_rise_ns = -1.0;
  real tx_rise_ns   = -1.0;

  // 941 ps as 470 ps low and 471 ps high, so that no edge is rounded
  always begin
    #0.470;
    core_rise_ns = $realtime;
    core_clk     = 1;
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

  // Mesh stop, idle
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

  // PHY modules, no far die
  logic         rx_a_valid = 0;
  logic [159:0] rx_a_data  = '0;
  logic         rx_b_valid = 0;
  logic [159:0] rx_b_data  = '0;
  wire          tx_fclk_a, tx_a_valid, tx_fclk_b, tx_b_valid;
  wire  [159:0] tx_a_data, tx_b_data;

  // Ring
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
    .ring_node_id  (NODE),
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
  // Ring writes
  // ==========================================================================

  // Words change 1 ps after the falling edge of ring_clk
  task automatic ring_word(input logic valid, input logic [15:0] data);
    @(negedge ring_clk);
    #0.001;
    ring_in_valid = valid;
    ring_in_data  = data;
  endtask

  // Write acknowledges seen on the ring output
  int          acks          = 0;
  logic [15:0] ack_value     = '0;
  bit          ack_data_next = 0;

  always @(negedge ring_clk) begin
    if (ack_data_next && ring_out_valid) begin
      acks++;
      ack_value = ring_out_data;
    end
    ack_data_next = ring_out_valid && ring_out_data == {2'd3, NODE, ADDR_CONTROL, 4'h0};
  end

  // CONTROL write, acknowledged within a few ring cycles. The write time is
  // that of the data word.
  real write_ns = -1.0;

  task automatic write_control(input logic [1:0] value);
    int acks_before;
    acks_before = acks;
    ring_word(1, {2'd1, NODE, ADDR_CONTROL, 4'h0});
    ring_word(1, {14'd0, value});
    write_ns = $realtime;
    ring_word(0, '0);
    repeat (4) @(negedge ring_clk);
    #0.002;
    if (acks != acks_before + 1 || ack_value != {14'd0, value})
      fail($sformatf("CONTROL write of 0x%04h not acknowledged (%0d acknowledges, value 0x%04h)",
                     value, acks - acks_before, ack_value));
  endtask

  // ==========================================================================
  // Transmit pins
  // ==========================================================================

  // Per module: the bench's CONTROL bit, the STOP awaited after a disabling
  // write, and silence from the STOP on while the module stays disabled.
  logic [1:0] control       = 2'b11;
  bit   [1:0] stop_due      = 2'b00;
  bit   [1:0] silent        = 2'b00;
  real        stop_ns [2]   = '{-1.0, -1.0};
  string      case_name     = "power-up";
  real        assert_ns     = -1.0;
  real        release_ns    = -1.0;

  function automatic string since_text();
    if (assert_ns > release_ns)
      return $sformatf("%0.3f ns after the assertion of core_rst_n", $realtime - assert_ns);
    if (release_ns < 0.0)
      return "before the first case's reset";
    return $sformatf("%0.3f ns after the release of core_rst_n", $realtime - release_ns);
  endfunction

  function automatic void valid_changed(input int m, input logic valid);
    if (silent[m] && valid !== 1'b0)
      fail($sformatf("tx_%s_valid of disabled module %s went %b %s, its STOP at %0.3f ns, case %s",
                     m == 0 ? "a" : "b", module_name(m), valid, since_text(), stop_ns[m], case_name));
  endfunction

  always @(tx_a_valid) valid_changed(0, tx_a_valid);
  always @(tx_b_valid) valid_changed(1, tx_b_valid);

  // Flits at the falling edge of tx_clk
  bit [1:0] first_due     = 2'b00;
  int       init_seen [2] = '{0, 0};
  int       stops [2]     = '{0, 0};
  int       init_latest   = 0;

  function automatic void flit_sample(input int m, input logic valid, input logic [159:0] flit);
    logic [2:0] kind;
    kind = flit[130:128];
    valid_changed(m, valid);
    if (valid !== 1'b1)
      return;

    // First flit after a release
    if (first_due[m]) begin
      first_due[m] = 0;
      if (kind != KIND_INIT)
        fail($sformatf("module %s: first flit after the release is %s, expected INIT, case %s",
                       module_name(m), kind_name(kind), case_name));
    end
    if (kind == KIND_INIT)
      init_seen[m]++;

    // STOP of a disabled module, silent from here
    if (stop_due[m] && kind == KIND_STOP) begin
      stop_due[m] = 0;
      silent[m]   = 1;
      stop_ns[m]  = $realtime;
      stops[m]++;
    end
  endfunction

  always @(negedge tx_clk) begin
    flit_sample(0, tx_a_valid, tx_a_data);
    flit_sample(1, tx_b_valid, tx_b_data);
  end

  // INIT from each enabled module within FIRST_INIT_CYCLES of the release
  task automatic wait_first_init(input logic [1:0] enabled);
    int       cycles;
    int       seen_before [2];
    bit [1:0] started;
    cycles         = 0;
    started        = ~enabled;
    seen_before[0] = init_seen[0];
    seen_before[1] = init_seen[1];
    while (started != 2'b11) begin
      @(negedge tx_clk);
      #0.001;
      cycles++;
      for (int m = 0; m < 2; m++) begin
        if (!started[m] && init_seen[m] != seen_before[m]) begin
          started[m]  = 1;
          init_latest = cycles > init_latest ? cycles : init_latest;
        end
        if (!started[m] && cycles >= FIRST_INIT_CYCLES)
          fail($sformatf("module %s: no INIT within %0d tx_clk cycles of the release of core_rst_n, case %s",
                         module_name(m), FIRST_INIT_CYCLES, case_name));
      end
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Assertion phases against the last rising edges, in bins
  bit  tx_bins [int];
  bit  core_bins [int];
  int  cases_run      = 0;
  int  cases_disabled = 0;

  task automatic run_case(input int index);
    logic [1:0] value;
    logic [1:0] enabling;
    logic [1:0] disabling;
    real        delay_ns;
    int         tx_phase_ps;
    int         core_phase_ps;
    value     = control_order[index % 4];
    enabling  = value & ~control;
    disabling = control & ~value;
    delay_ns  = DELAY_FIRST + (index * DELAY_STEP - DELAY_SPAN * $floor(index * DELAY_STEP / DELAY_SPAN));

    // CONTROL write
    case_name = $sformatf("%0d (CONTROL 0x%04h after 0x%04h, core_rst_n %0.3f ns after the write)",
                          index, value, control, delay_ns);
    for (int m = 0; m < 2; m++) begin
      if (enabling[m] || disabling[m])
        silent[m] = 0;
      if (disabling[m])
        stop_due[m] = 1;
    end
    control = value;
    write_control(value);

    // Assertion at the delay, every disabled module silent by then
    #(write_ns + delay_ns - $realtime);
    for (int m = 0; m < 2; m++)
      if (!value[m] && !silent[m])
        fail($sformatf("module %s: no STOP %0.3f ns after CONTROL disabled it, case %s",
                       module_name(m), delay_ns, case_name));
    tx_phase_ps   = int'(($realtime - tx_rise_ns) * 1000.0);
    core_phase_ps = int'(($realtime - core_rise_ns) * 1000.0);
    if (value != 2'b11) begin
      tx_bins[tx_phase_ps / PHASE_BIN_PS]     = 1;
      core_bins[core_phase_ps / PHASE_BIN_PS] = 1;
      cases_disabled++;
    end
    core_rst_n = 0;
    assert_ns  = $realtime;

    // Minimum length, then release and first INIT
    #(CORE_RESET_NS);
    core_rst_n = 1;
    release_ns = $realtime;
    first_due  = value;
    wait_first_init(value);

    // Disabled modules stay silent
    repeat (QUIET_CYCLES) @(posedge tx_clk);
    cases_run++;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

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
    #(CORE_RESET_NS - PHY_RESET_NS);
    core_rst_n = 1;
    ring_rst_n = 1;
    first_due  = 2'b11;
    wait_first_init(2'b11);
    repeat (100) @(posedge tx_clk);

    for (int i = 0; i < CASES; i++)
      run_case(i);

    // Phase coverage, then the verdict. Verilator runs on past $finish to
    // the next wait, so the pass line needs the else.
    if (tx_bins.num() < PHASES_NEEDED || core_bins.num() < PHASES_NEEDED)
      fail($sformatf("%0d tx_clk and %0d core_clk phases of %0d-ps bins in %0d cases with a module disabled, %0d needed",
                     tx_bins.num(), core_bins.num(), PHASE_BIN_PS, cases_disabled, PHASES_NEEDED));
    else if (!failed)
      $display("DISABLE_RESET PASS: %0d cases, %0d with a module disabled, %0d tx_clk and %0d core_clk phases, STOPs A %0d B %0d, first INIT by tx_clk cycle %0d",
             cases_run, cases_disabled, tx_bins.num(), core_bins.num(), stops[0], stops[1], init_latest);
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %0d of %0d cases run", cases_run, CASES));
  end

endmodule
