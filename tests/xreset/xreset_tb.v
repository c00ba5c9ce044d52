// ============================================================================
// xreset_tb.v
// Four-state reset bench for control outputs
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  reg core_clk  = 1'b0;
  reg rx_fclk_a = 1'b0;
  reg rx_fclk_b = 1'b0;
  reg tx_clk    = 1'b0;
  reg ring_clk  = 1'b0;

  // 941 ps as 470 ps low and 471 ps high, so that no edge is rounded
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  // The link and ring clocks start at unrelated phases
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
    forever #0.500 tx_clk = ~tx_clk;
  end

  initial begin
    #1.730;
    forever #5.000 ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The resets start unknown and fall together, so that every asynchronous
  // clear sees a falling edge. Each is then held for its minimum length.
  localparam real ASSERT_NS    = 0.200;
  localparam real CORE_MIN_NS  = 160.0;
  localparam real PHY_MIN_NS   = 16.0;
  localparam real RING_MIN_NS  = 160.0;

  reg core_rst_n;
  reg phy_a_rst_n;
  reg phy_b_rst_n;
  reg ring_rst_n;

  initial begin
    #(ASSERT_NS);
    core_rst_n  = 1'b0;
    phy_a_rst_n = 1'b0;
    phy_b_rst_n = 1'b0;
    ring_rst_n  = 1'b0;
  end

  initial begin
    #(ASSERT_NS + PHY_MIN_NS);
    phy_a_rst_n = 1'b1;
    phy_b_rst_n = 1'b1;
  end

  initial begin
    #(ASSERT_NS + CORE_MIN_NS);
    core_rst_n = 1'b1;
  end

  initial begin
    #(ASSERT_NS + RING_MIN_NS);
    ring_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  // A store is offered from the start. The egress is not ready in the first
  // half of the run, so that a valid left without a reset is not cleared by
  // the handshake, and ready in the second half.
  wire         mesh_in_valid  = 1'b1;
  wire [45:0]  mesh_in_addr   = 46'h0A5A_5A5A_5A40;
  wire [63:0]  mesh_in_mask   = {64{1'b1}};
  wire [511:0] mesh_in_data   = {16{32'hC3A5_0F96}};
  reg          mesh_out_ready = 1'b0;

  wire         rx_a_valid     = 1'b0;
  wire [159:0] rx_a_data      = 160'd0;
  wire         rx_b_valid     = 1'b0;
  wire [159:0] rx_b_data      = 160'd0;

  wire [3:0]   ring_node_id   = 4'd3;
  wire         ring_in_valid  = 1'b0;
  wire [15:0]  ring_in_data   = 16'd0;

  wire         scan_en        = 1'b0;
  wire         scan_mode      = 1'b0;
  wire [15:0]  scan_in        = 16'd0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  wire         mesh_in_ready;
  wire         mesh_out_valid;
  wire [45:0]  mesh_out_addr;
  wire [63:0]  mesh_out_mask;
  wire [511:0] mesh_out_data;
  wire         tx_fclk_a;
  wire         tx_a_valid;
  wire [159:0] tx_a_data;
  wire         tx_fclk_b;
  wire         tx_b_valid;
  wire [159:0] tx_b_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [15:0]  scan_out;

  lanner_d2d u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .mesh_in_valid  (mesh_in_valid),
    .mesh_in_ready  (mesh_in_ready),
    .mesh_in_addr   (mesh_in_addr),
    .mesh_in_mask   (mesh_in_mask),
    .mesh_in_data   (mesh_in_data),
    .mesh_out_valid (mesh_out_valid),
    .mesh_out_ready (mesh_out_ready),
    .mesh_out_addr  (mesh_out_addr),
    .mesh_out_mask  (mesh_out_mask),
    .mesh_out_data  (mesh_out_data),
    .rx_fclk_a      (rx_fclk_a),
    .rx_a_valid     (rx_a_valid),
    .rx_a_data      (rx_a_data),
    .tx_fclk_a      (tx_fclk_a),
    .tx_a_valid     (tx_a_valid),
    .tx_a_data      (tx_a_data),
    .rx_fclk_b      (rx_fclk_b),
    .rx_b_valid     (rx_b_valid),
    .rx_b_data      (rx_b_data),
    .tx_fclk_b      (tx_fclk_b),
    .tx_b_valid     (tx_b_valid),
    .tx_b_data      (tx_b_data),
    .tx_clk         (tx_clk),
    .phy_a_rst_n    (phy_a_rst_n),
    .phy_b_rst_n    (phy_b_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // The control outputs are the valids and the ready, which the far side acts
  // on in every cycle. The data outputs (addresses, masks, flits, ring data
  // and scan_out) come from registers without a reset and are read only
  // while their valid is high, so an unknown value there is allowed.
  wire module_a_released = core_rst_n & phy_a_rst_n;
  wire module_b_released = core_rst_n & phy_b_rst_n;

  xreset_monitor u_mesh_in_ready  (.clk (core_clk), .released (core_rst_n),        .value (mesh_in_ready));
  xreset_monitor u_mesh_out_valid (.clk (core_clk), .released (core_rst_n),        .value (mesh_out_valid));
  xreset_monitor #(.SYNC_ASSERT (1)) u_tx_a_valid (.clk (tx_clk), .released (module_a_released), .value (tx_a_valid));
  xreset_monitor #(.SYNC_ASSERT (1)) u_tx_b_valid (.clk (tx_clk), .released (module_b_released), .value (tx_b_valid));
  xreset_monitor u_ring_out_valid (.clk (ring_clk), .released (ring_rst_n),        .value (ring_out_valid));

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  real    run_ns;
  integer failures;

  task report(input [8*16-1:0] name, input [8*10-1:0] clock_name,
              input integer reset_samples, input integer reset_unknown,
              input integer samples, input integer high, input integer unknown,
              input real first_unknown);
    begin
      if (first_unknown < 0.0) begin
        $display("output %0s %0s reset_samples %0d reset_unknown %0d samples %0d high %0d unknown %0d first_unknown_ns none",
                 name, clock_name, reset_samples, reset_unknown, samples, high, unknown);
      end else begin
        $display("output %0s %0s reset_samples %0d reset_unknown %0d samples %0d high %0d unknown %0d first_unknown_ns %0.3f",
                 name, clock_name, reset_samples, reset_unknown, samples, high, unknown, first_unknown);
      end
      if (reset_unknown != 0 || unknown != 0 || samples == 0 || reset_samples == 0) begin
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns)) run_ns = 2000.0;
    failures = 0;
    #(ASSERT_NS + CORE_MIN_NS + run_ns / 2.0);
    mesh_out_ready = 1'b1;
    #(run_ns / 2.0);
    report("mesh_in_ready", "core_clk",
           u_mesh_in_ready.reset_samples, u_mesh_in_ready.reset_unknown,
           u_mesh_in_ready.samples, u_mesh_in_ready.high, u_mesh_in_ready.unknown, u_mesh_in_ready.first_unknown);
    report("mesh_out_valid", "core_clk",
           u_mesh_out_valid.reset_samples, u_mesh_out_valid.reset_unknown,
           u_mesh_out_valid.samples, u_mesh_out_valid.high, u_mesh_out_valid.unknown, u_mesh_out_valid.first_unknown);
    report("tx_a_valid", "tx_clk",
           u_tx_a_valid.reset_samples, u_tx_a_valid.reset_unknown,
           u_tx_a_valid.samples, u_tx_a_valid.high, u_tx_a_valid.unknown, u_tx_a_valid.first_unknown);
    report("tx_b_valid", "tx_clk",
           u_tx_b_valid.reset_samples, u_tx_b_valid.reset_unknown,
           u_tx_b_valid.samples, u_tx_b_valid.high, u_tx_b_valid.unknown, u_tx_b_valid.first_unknown);
    report("ring_out_valid", "ring_clk",
           u_ring_out_valid.reset_samples, u_ring_out_valid.reset_unknown,
           u_ring_out_valid.samples, u_ring_out_valid.high, u_ring_out_valid.unknown, u_ring_out_valid.first_unknown);
    if (failures == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL %0d outputs", failures);
    end
    $finish(0);
  end

endmodule
