`timescale 1ns/1ps
// ============================================================================
// tag_stops_tb.sv  Far-die module B stops after each tag's early flits
// ============================================================================

module tag_stops_tb;
  import d2d_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 0.941;
  real link_period_ns = 1.0;
  real ring_period_ns = 10.0;
  real tx_phase_ns    = 0.0;
  real ring_phase_ns  = 0.0;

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

  logic [3:0]   ring_node_id  = 4'd6;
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

  far_die #(.NAME("far die"), .DIRECTION(1)) far (
    .in_fclk_a  (tx_fclk_a),
    .in_a_valid (tx_a_valid),
    .in_a_data  (tx_a_data),
    .in_fclk_b  (tx_fclk_b),
    .in_b_valid (tx_b_valid),
    .in_b_data  (tx_b_data),
    .out_fclk_a (rx_fclk_a),
    .out_a_valid(rx_a_valid),
    .out_a_data (rx_a_data),
    .out_fclk_b (rx_fclk_b),
    .out_b_valid(rx_b_valid),
    .out_b_data (rx_b_data)
  );

  // ==========================================================================
  // Mesh egress and scoreboard
  // ==========================================================================

  store_queue   far_to_dut;
  random_source rng;
  int           seed;
  int           dut_released = 0;

  always @(posedge core_clk) begin
    store_t store;
    store.addr = mesh_out_addr;
    store.mask = mesh_out_mask;
    store.data = mesh_out_data;
    if (core_rst_n && mesh_out_valid && mesh_out_ready) begin
      if (!far_to_dut.take(store))
        fail({"mesh egress: ", far_to_dut.error});
      dut_released++;
    end
    mesh_out_ready <= core_rst_n;
  end

  // ==========================================================================
  // Stops of module B
  // ==========================================================================

  // Module B of the far die lags, so a flit that it sends just before its
  // STOP reaches the design after every later flit of the same store, which
  // module A then carries alone. Each HEADER, DATA0 and DATA1 of every tag
  // is made the last flit on module B once.
  localparam int KINDS = 3;

  // A hunt for a target flit on module B gives up after this many link
  // cycles, a whole pass over the tags. Module B's share of each store then
  // has to change. After a stop enabled again at once, module B rejoins at
  // the end of the far die's joined mask window, a fixed number of link
  // cycles, so the share stays the same. A stop held past the window, for
  // one link cycle more on every second attempt, moves it.
  localparam int HUNT_CYCLES = 400;
  localparam int SHIFT_HOLD  = 1000;

  bit  done [TRACKER_ENTRIES][KINDS];
  int  remaining    = TRACKER_ENTRIES * KINDS;
  int  target_stops = 0;
  int  shift_stops  = 0;
  bit  verbose      = 0;

  // Flit that this far-die step queued on module B
  function automatic logic [159:0] last_flit_b(output bit valid);
    valid = 0;
    if (far.out_queue[1].size() == 0)
      return '0;
    valid = far.out_queue[1][far.out_queue[1].size() - 1].valid;
    return far.out_queue[1][far.out_queue[1].size() - 1].data;
  endfunction

  function automatic bit is_store_flit(input logic [159:0] flit);
    return flit_kind(flit) >= KIND_HEADER;
  endfunction

  task automatic wait_b_joined(input string what);
    real deadline;
    deadline = $realtime + 4000.0;
    while (!(far.state == STATE_UP && far.far_mask == 2'b11 && far.rx_joined == 2'b11)) begin
      if ($realtime > deadline)
        fail($sformatf("%s: far die %s, joined %b, design joined %b", what,
                       state_name(far.state), far.rx_joined, far.far_mask));
      #1;
    end
  endtask

  // Stops module B after the flit of this step and enables it again after
  // hold far-die steps. The far die takes it back once its joined mask
  // window has passed and the design has joined the module again.
  task automatic stop_b(input string what, input int hold);
    if (verbose)
      $display("%0.1f ns: %s", $realtime, what);
    far.enable[1] = 0;
    @(negedge far.far_clk);
    if (!far.stop_sent[1])
      fail($sformatf("%s: no STOP on module B", what));
    repeat (hold - 1)
      @(negedge far.far_clk);
    far.enable[1] = 1;
    wait_b_joined(what);
  endtask

  task automatic hunt_and_stop();
    logic [159:0] flit;
    bit           valid;
    int           cycles;
    int           index;
    cycles = 0;
    forever begin
      @(negedge far.far_clk);
      cycles++;
      flit = last_flit_b(valid);
      if (!valid || !is_store_flit(flit))
        continue;
      index = int'(flit_kind(flit)) - int'(KIND_HEADER);
      if (index < KINDS && !done[flit_tag(flit)][index]) begin
        done[flit_tag(flit)][index] = 1;
        remaining--;
        target_stops++;
        stop_b($sformatf("stop after %s of tag %0d", kind_name(flit_kind(flit)), flit_tag(flit)), 1);
        return;
      end
      if (cycles > HUNT_CYCLES) begin
        shift_stops++;
        stop_b($sformatf("stop after %s of tag %0d to move module B's share",
                         kind_name(flit_kind(flit)), flit_tag(flit)), SHIFT_HOLD + shift_stops % 2);
        return;
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real start_ns;
    real stops_ns;
    int  released_before;

    far_to_dut = new("far die to design");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed));
    verbose = $test$plusargs("verbose");
    tx_phase_ns   = rng.uniform(0.05, 0.95);
    ring_phase_ns = rng.uniform(0.5, 9.5);
    far.seed      = longint'(seed) * 7 + 3;
    far.phase_ns  = rng.uniform(0.05, 0.95);
    far.lag[1]    = 120;
    void'($value$plusargs("lag_b=%d", far.lag[1]));
    far.core_period_ns = core_period_ns;
    far.drain_extra    = 6;
    far.sb_accept      = far_to_dut;
    $display("tag stops seed %0d: module B lags by %0d link cycles, tx_clk phase %0.3f ns, rx_fclk phase %0.3f ns",
             seed, far.lag[1], tx_phase_ns, far.phase_ns);

    clocks_on = 1;
    far.start();

    // resets
    #(2.0 * ring_period_ns + 1.0);
    core_rst_n = 1;
    #(rng.uniform(0.0, 10.0));
    phy_a_rst_n = 1;
    #(rng.uniform(0.0, 10.0));
    phy_b_rst_n = 1;
    #160.0;
    ring_rst_n = 1;

    // far die traffic at full rate, both modules in use
    far.gen_percent = 100;
    wait_b_joined("start");
    while (dut_released < 200)
      #10;

    start_ns = $realtime;
    while (remaining > 0) begin
      released_before = dut_released;
      hunt_and_stop();
      if ((target_stops + shift_stops) % 64 == 0)
        $display("%0.1f ns: %0d target stops, %0d other stops, %0d stores released",
                 $realtime, target_stops, shift_stops, dut_released);
      if (dut_released == released_before)
        fail("no store released across a stop of module B");
    end
    stops_ns = $realtime - start_ns;

    // drain
    far.gen_limit = 0;
    begin
      real deadline;
      deadline = $realtime + 6000.0;
      while (far_to_dut.size() != 0) begin
        if ($realtime > deadline)
          fail($sformatf("drain: %0d stores from the far die never released", far_to_dut.size()));
        #10;
      end
    end

    $display("tag stops: %0d stops after a target flit, %0d other stops, %0.1f us, %0.3f us per stop",
             target_stops, shift_stops, stops_ns / 1000.0, stops_ns / 1000.0 / real'(target_stops + shift_stops));
    $display("summary: far die accepted %0d stores, design released %0d, far die restarts %0d, errors seen %0d",
             far.total_accepted, dut_released, far.total_restarts, far.peer_errors);
    if (far.total_restarts != 0 || far.peer_errors != 0 || far.link_errors != 0)
      fail("the far die restarted or saw errors");
    pass();
  end

  // Watchdog on simulated time
  initial begin
    #2000000;
    fail("watchdog: tag stops still running");
  end

endmodule
