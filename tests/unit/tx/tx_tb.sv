// ============================================================================
// tx_tb.sv
// Transmit path from mesh ingress to the module pins
// ============================================================================

`timescale 1ps/1ps

module tx_tb;

  localparam integer STORE_LIMIT   = 8192;
  localparam integer TX_FIFO_DEPTH = 10;

  localparam [2:0] KIND_IDLE   = 3'd0;
  localparam [2:0] KIND_INIT   = 3'd1;
  localparam [2:0] KIND_STOP   = 3'd2;
  localparam [2:0] KIND_HEADER = 3'd3;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  reg core_clk = 1'b0;
  reg tx_clk   = 1'b0;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  initial begin
    #211;
    forever #500 tx_clk = ~tx_clk;
  end

  // --------------------------------------------------------------------------
  // Link control, played by the bench
  // --------------------------------------------------------------------------

  reg        core_rst_n     = 1'b0;
  reg  [1:0] phy_rst_n      = 2'b00;
  reg        link_up        = 1'b0;
  reg        entering_up    = 1'b0;
  reg        link_zero      = 1'b0;
  reg        reset_pending  = 1'b0;
  reg  [7:0] ack_count      = 8'd0;
  reg  [1:0] far_joined     = 2'b00;
  reg  [1:0] rx_joined      = 2'b10;
  reg  [7:0] release_count  = 8'h5A;
  reg  [7:0] restart_number = 8'd7;
  reg  [7:0] far_number     = 8'd9;
  reg        echo_valid     = 1'b1;
  reg  [1:0] tx_enable      = 2'b11;

  wire       cut_enable = link_up & !entering_up;
  wire       core_rst_n_sync;
  wire [7:0] cut_count;
  wire [7:0] write_count;
  wire       ingress_quiet;
  wire [1:0] stop_written;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Transmit path and modules
  // --------------------------------------------------------------------------

  reg          mesh_in_valid = 1'b0;
  reg  [621:0] mesh_in_store = 622'd0;
  wire         mesh_in_ready;

  wire         stage_wr_en;
  wire [5:0]   stage_wr_addr;
  wire [639:0] stage_wr_data;
  wire [4:0]   stage_rd_en;
  wire [29:0]  stage_rd_addr;
  wire [639:0] stage_rd_data;
  wire [1:0]   mod_down;
  wire [1:0]   tx_wr;
  wire [159:0] tx_flit [0:1];
  wire [3:0]   tx_free [0:1];
  wire [1:0]   tx_valid;
  wire [159:0] tx_data [0:1];
  wire [1:0]   tx_fclk;

  tx_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .mesh_in_valid      (mesh_in_valid),
    .mesh_in_ready      (mesh_in_ready),
    .mesh_in_addr       (mesh_in_store[621:576]),
    .mesh_in_mask       (mesh_in_store[575:512]),
    .mesh_in_data       (mesh_in_store[511:0]),
    .stage_wr_en        (stage_wr_en),
    .stage_wr_addr      (stage_wr_addr),
    .stage_wr_data      (stage_wr_data),
    .ack_count          (ack_count),
    .link_reset_pending (reset_pending),
    .link_zero          (link_zero),
    .write_count        (write_count),
    .ingress_quiet      (ingress_quiet)
  );

  tx_staging u_staging (
    .clk     (core_clk),
    .wr_en   (stage_wr_en),
    .wr_addr (stage_wr_addr),
    .wr_data (stage_wr_data),
    .rd_en   (stage_rd_en),
    .rd_addr (stage_rd_addr),
    .rd_data (stage_rd_data)
  );

  tx_cutter #(
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
  ) u_cutter (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .cut_enable     (cut_enable),
    .entering_up    (entering_up),
    .link_zero      (link_zero),
    .ack_count      (ack_count),
    .write_count    (write_count),
    .cut_count      (cut_count),
    .link_up        (link_up),
    .far_joined     (far_joined),
    .rx_joined      (rx_joined),
    .release_count  (release_count),
    .restart_number (restart_number),
    .far_number     (far_number),
    .echo_valid     (echo_valid),
    .stop_written   (stop_written),
    .cfg_tx_enable  (tx_enable),
    .mod_down       (mod_down),
    .stage_rd_en    (stage_rd_en),
    .stage_rd_addr  (stage_rd_addr),
    .stage_rd_data  (stage_rd_data),
    .tx_free_a      (tx_free[0]),
    .tx_wr_a        (tx_wr[0]),
    .tx_flit_a      (tx_flit[0]),
    .tx_free_b      (tx_free[1]),
    .tx_wr_b        (tx_wr[1]),
    .tx_flit_b      (tx_flit[1])
  );

  genvar module_index;

  generate
    for (module_index = 0; module_index < 2; module_index = module_index + 1) begin : ports
      wire         rx_valid_out;
      wire         rx_gap_out;
      wire [159:0] rx_flit_out;

      d2d_port #(
        .TX_FIFO_DEPTH (TX_FIFO_DEPTH),
        .RX_FIFO_DEPTH (8)
      ) u_port (
        .rx_fclk         (tx_clk),
        .rx_valid        (1'b0),
        .rx_data         (160'd0),
        .tx_clk          (tx_clk),
        .tx_fclk         (tx_fclk[module_index]),
        .tx_valid        (tx_valid[module_index]),
        .tx_data         (tx_data[module_index]),
        .phy_rst_n       (phy_rst_n[module_index]),
        .core_rst_n      (core_rst_n),
        .scan_mode       (1'b0),
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .mod_down        (mod_down[module_index]),
        .rx_valid_out    (rx_valid_out),
        .rx_gap_out      (rx_gap_out),
        .rx_flit_out     (rx_flit_out),
        .tx_wr           (tx_wr[module_index]),
        .tx_flit         (tx_flit[module_index]),
        .tx_free         (tx_free[module_index])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stores
  // --------------------------------------------------------------------------

  reg [621:0] stores [0:STORE_LIMIT-1];

  integer in_limit  = 0;
  integer in_rate   = 100;
  integer corrupt_expected;
  integer in_count  = 0;
  integer epoch_base = 0;
  integer errors    = 0;
  integer index;

  function automatic [621:0] make_store(input integer number);
    reg [621:0] bits;
    integer     word;
    begin
      for (word = 0; word < 20; word = word + 1) begin
        bits[32*word +: 32] = $urandom;
      end
      bits[621:608] = $urandom;
      bits[31:0]    = number;
      make_store    = bits;
    end
  endfunction

  always @(posedge core_clk) begin : ingress
    integer next_count;
    next_count = in_count;
    if (mesh_in_valid && mesh_in_ready) begin
      next_count = in_count + 1;
      in_count <= next_count;
    end
    if (!mesh_in_valid || mesh_in_ready) begin
      mesh_in_valid <= (next_count < in_limit) && (($urandom % 100) < in_rate);
      mesh_in_store <= stores[next_count];
    end
  end

  // The ingress never keeps more than 64 stores
  always @(posedge core_clk) begin
    if (core_rst_n_sync && in_count - (epoch_base + ack_count_abs) > 64) begin
      errors = errors + 1;
      $display("ERROR ingress holds %0d stores", in_count - epoch_base - ack_count_abs);
    end
  end

  // --------------------------------------------------------------------------
  // Far receiver: flit checks per module
  // --------------------------------------------------------------------------

  // A flit's place in the stream is 5 * store + beat, counted from the
  // current epoch's first store
  integer     last_place  [0:1];
  integer     last_store  [0:1];
  integer     expect_seq  [0:1];
  reg         started     [0:1];
  reg         stopped     [0:1];
  reg         need_init   [0:1];
  integer     step_check  = 0;
  integer     store_flits = 0;
  integer     idle_flits  = 0;
  integer     init_flits  = 0;
  integer     empty_cycles = 0;
  integer     arrivals    [0:STORE_LIMIT-1];
  longint     idle_allowed_at [0:1];

  always @(posedge core_clk) begin
    if (link_up && far_joined[0]) idle_allowed_at[0] = $time;
    if (link_up && far_joined[1]) idle_allowed_at[1] = $time;
  end
  integer     ack_count_abs = 0;

  function automatic [15:0] crc16(input [143:0] body);
    reg [15:0] remainder;
    integer    bit_index;
    begin
      remainder = 16'hFFFF;
      for (bit_index = 143; bit_index >= 0; bit_index = bit_index - 1) begin
        remainder = {remainder[14:0], 1'b0} ^ ((remainder[15] ^ body[bit_index]) ? 16'h1021 : 16'h0000);
      end
      crc16 = remainder;
    end
  endfunction

  task automatic check_flit(input integer side, input [159:0] flit);
    reg [2:0]   kind;
    reg [6:0]   tag;
    reg [127:0] payload;
    reg [127:0] expected;
    integer     store;
    integer     place;
    integer     beat;
    begin
      kind    = flit[130:128];
      tag     = flit[137:131];
      payload = flit[127:0];
      if (flit[159:144] != crc16(flit[143:0])) begin
        errors = errors + 1;
        $display("ERROR module %0d: bad CRC", side);
      end
      if (flit[143:138] != expect_seq[side][5:0]) begin
        errors = errors + 1;
        $display("ERROR module %0d: sequence %0d, expected %0d", side, flit[143:138], expect_seq[side] % 64);
      end
      expect_seq[side] = (flit[143:138] + 1) % 64;

      // After a module reset the first flit is an INIT
      if (need_init[side]) begin
        if (kind != KIND_INIT) begin
          errors = errors + 1;
          $display("ERROR module %0d: kind %0d first after its reset", side, kind);
        end
        need_init[side] = 1'b0;
      end

      // After its STOP a module stays silent until enabled, then starts with INIT
      if (stopped[side]) begin
        if (tx_enable[side] && kind == KIND_INIT) begin
          stopped[side] = 1'b0;
        end else begin
          errors = errors + 1;
          $display("ERROR module %0d: kind %0d after STOP", side, kind);
        end
      end

      if (kind >= KIND_HEADER) begin
        beat  = kind - KIND_HEADER;
        store = last_store[side] + ((tag - last_store[side]) & 127);
        place = 5 * store + beat;
        if (place <= last_place[side] || (step_check != 0 && last_place[side] >= 0 && place - last_place[side] != step_check)) begin
          errors = errors + 1;
          $display("ERROR module %0d: stream place %0d after %0d (step %0d)", side, place, last_place[side], step_check);
        end
        last_place[side] = place;
        last_store[side] = store;
        if (beat == 0) begin
          expected = {8'd0, rx_joined, release_count, stores[epoch_base + store][575:512], stores[epoch_base + store][621:576]};
        end else begin
          expected = stores[epoch_base + store][128*(beat-1) +: 128];
        end
        if (payload !== expected) begin
          errors = errors + 1;
          $display("ERROR module %0d: store %0d beat %0d payload", side, store, beat);
        end
        arrivals[store] = arrivals[store] + 1;
        store_flits = store_flits + 1;
      end else if (kind == KIND_IDLE) begin
        if (tag != 0 || payload !== {118'd0, rx_joined, release_count}) begin
          errors = errors + 1;
          $display("ERROR module %0d: IDLE fields", side);
        end
        // Up to a FIFO and a pipeline of fillers written before a restart
        // may still leave after it
        if ($time - idle_allowed_at[side] > 40000) begin
          errors = errors + 1;
          $display("ERROR module %0d: IDLE outside UP or on a module not joined", side);
        end
        idle_flits = idle_flits + 1;
      end else if (kind == KIND_INIT) begin
        if (tag != 0 || payload !== {96'd0, far_number, restart_number, 5'd0, rx_joined, echo_valid, release_count}) begin
          errors = errors + 1;
          $display("ERROR module %0d: INIT fields", side);
        end
        init_flits = init_flits + 1;
      end else if (kind == KIND_STOP) begin
        if (tx_enable[side]) begin
          errors = errors + 1;
          $display("ERROR module %0d: STOP while enabled", side);
        end
        stopped[side] = 1'b1;
      end else begin
        errors = errors + 1;
        $display("ERROR module %0d: kind %0d", side, kind);
      end
    end
  endtask

  // Sampled between launch edges. An enabled module carries a flit in every
  // link cycle once it has started.
  integer side_index;

  always @(negedge tx_clk) begin
    for (side_index = 0; side_index < 2; side_index = side_index + 1) begin
      if (tx_valid[side_index]) begin
        started[side_index] = 1'b1;
        check_flit(side_index, tx_data[side_index]);
      end else if (started[side_index] && !stopped[side_index] && !mod_down[side_index] && phy_rst_n[side_index]) begin
        empty_cycles = empty_cycles + 1;
        if (empty_cycles < 5) $display("ERROR module %0d: no flit in a link cycle at %0d ns", side_index, $time / 1000);
      end
    end
  end

  // The bench acknowledges complete stores some time after their last flit
  integer complete = 0;

  always @(posedge core_clk) begin
    while (complete < STORE_LIMIT && arrivals[complete] == 5) begin
      complete = complete + 1;
    end
  end

  integer ack_delay = 40;
  integer ack_wait  = 0;

  always @(posedge core_clk) begin
    if (ack_count_abs < complete) begin
      ack_wait = ack_wait + 1;
      if (ack_wait >= ack_delay) begin
        ack_count_abs = complete;
        ack_count     <= complete[7:0];
        ack_wait      = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  task automatic wait_core(input integer cycles);
    begin
      repeat (cycles) @(posedge core_clk);
    end
  endtask

  task automatic wait_acknowledged(input string label);
    integer waited;
    begin
      waited = 0;
      while (ack_count_abs + epoch_base < in_limit && waited < 100000) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (waited >= 100000) begin
        errors = errors + 1;
        $display("ERROR %s: stalled at %0d of %0d stores", label, ack_count_abs + epoch_base, in_limit);
      end else begin
        $display("%s: %0d stores", label, ack_count_abs + epoch_base);
      end
    end
  endtask

  // A restart: cutting stops, the fillers turn to INIT, and UP later starts
  // again from the acknowledged count
  task automatic restart(input integer drain_cycles);
    begin
      @(posedge core_clk);
      link_up    <= 1'b0;
      far_joined <= 2'b00;
      wait_core(drain_cycles);
      far_joined <= 2'b11;
      @(posedge core_clk);
      link_up     <= 1'b1;
      entering_up <= 1'b1;
      @(posedge core_clk);
      entering_up <= 1'b0;
    end
  endtask

  // Stores from A on are sent again from their headers
  task automatic expect_replay;
    begin
      for (index = 0; index < 2; index = index + 1) begin
        last_place[index] = 5 * ack_count_abs - 1;
        last_store[index] = ack_count_abs;
      end
      for (index = ack_count_abs; index < STORE_LIMIT; index = index + 1) begin
        arrivals[index] = 0;
      end
      complete = ack_count_abs;
    end
  endtask

  // The enable falls one cycle after a selection for the module that follows
  // a cycle without one. Its flit is then still in the staging read when the
  // writer stops, and no store flit is behind it to fill the next slot. At
  // least six free slots in the writer's view put the launch side a flit or
  // two from empty, where that slot decides whether the valid falls.
  integer trial;
  integer lone_trials = 0;

  task automatic disable_after_lone_select(input integer side, input integer settle);
    reg     previous;
    integer waited;
    begin
      previous = 1'b1;
      waited   = 0;
      while (!(u_cutter.select[side] && !previous && tx_free[side] >= 6) && waited < 2000) begin
        previous = u_cutter.select[side];
        @(negedge core_clk);
        waited = waited + 1;
      end
      if (waited >= 2000) begin
        errors = errors + 1;
        $display("ERROR module %0d: no lone selection in 2000 cycles", side);
      end else begin
        lone_trials = lone_trials + 1;
      end
      // Changed just after the edge, so that no flop can sample it early
      @(posedge core_clk);
      #1;
      tx_enable[side] = 1'b0;
      waited = 0;
      while (!stopped[side] && waited < 300) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (!stopped[side]) begin
        errors = errors + 1;
        $display("ERROR module %0d sent no STOP after its disable", side);
      end
      wait_core(4);
      tx_enable[side] = 1'b1;
      wait_core(settle);
    end
  endtask

  integer start_cycle;
  integer start_flits;
  integer link_cycles = 0;
  real    flit_rate;

  always @(posedge tx_clk) link_cycles <= link_cycles + 1;

  initial begin
    for (index = 0; index < STORE_LIMIT; index = index + 1) begin
      stores[index]   = make_store(index);
      arrivals[index] = 0;
    end
    // Bad input for the checker itself: one bit of one store differs from
    // the copy that the module pins are checked against
    if ($value$plusargs("corrupt_expected=%d", corrupt_expected)) begin
      fork
        begin
          wait (in_count > corrupt_expected);
          stores[corrupt_expected][300] = !stores[corrupt_expected][300];
        end
      join_none
    end

    for (index = 0; index < 2; index = index + 1) begin
      last_place[index] = -1;
      last_store[index] = 0;
      expect_seq[index] = 0;
      started[index]    = 1'b0;
      stopped[index]    = 1'b0;
      need_init[index]  = 1'b0;
      idle_allowed_at[index] = 0;
    end

    #10000;
    phy_rst_n  = 2'b11;
    core_rst_n = 1'b1;
    wait_core(40);

    // Stores wait in staging while the link is not up
    in_limit = 100;
    wait_core(200);
    if (in_count != 64) begin
      errors = errors + 1;
      $display("ERROR %0d stores taken before UP, staging holds 64", in_count);
    end

    // UP with both modules: strict alternation at full rate
    far_joined  = 2'b11;
    link_up     = 1'b1;
    entering_up = 1'b1;
    @(posedge core_clk);
    entering_up <= 1'b0;
    step_check = 2;
    in_limit   = 1300;
    while (complete < 300) @(posedge core_clk);
    start_cycle = link_cycles;
    start_flits = store_flits;
    while (complete < 1200) @(posedge core_clk);
    flit_rate = (store_flits - start_flits) * 1.0 / (link_cycles - start_cycle);
    $display("full rate: %0.3f store flits per link cycle", flit_rate);
    if (flit_rate < 1.98) begin
      errors = errors + 1;
      $display("ERROR full rate below two flits per link cycle");
    end
    wait_acknowledged("full rate");

    // Light and bursty load, where fillers and store flits mix
    in_rate  = 15;
    in_limit = in_limit + 400;
    wait_acknowledged("light load");
    in_rate  = 100;

    // Restart in the middle of a burst: the stream starts again at A
    in_limit = in_limit + 600;
    wait_core(150);
    ack_delay = 1000000;
    wait_core(30);
    restart(300);
    expect_replay;
    step_check = 0;
    ack_delay  = 40;
    wait_acknowledged("replay");

    // Module B disabled and enabled again, then module A, in traffic
    step_check = 0;
    in_limit = in_limit + 900;
    wait_core(200);
    tx_enable[1] = 1'b0;
    wait_core(300);
    if (!stopped[1]) begin
      errors = errors + 1;
      $display("ERROR module 1 sent no STOP");
    end
    tx_enable[1] = 1'b1;
    wait_core(200);
    tx_enable[0] = 1'b0;
    wait_core(300);
    if (!stopped[0]) begin
      errors = errors + 1;
      $display("ERROR module 0 sent no STOP");
    end
    tx_enable[0] = 1'b1;
    wait_acknowledged("modules off and on");

    // Disable right after a lone selection, at light load
    in_rate  = 20;
    in_limit = in_limit + 1800;
    for (trial = 0; trial < 40; trial = trial + 1) begin
      disable_after_lone_select(trial % 2, 60 + trial);
    end
    $display("disable after a lone selection: %0d of 40 trials", lone_trials);
    in_rate = 100;
    wait_acknowledged("disable after a lone selection");

    // PHY reset of module A in traffic. It sends two more flits in sequence,
    // valid is low from the third tx_clk edge, its flits in flight are lost,
    // it starts again with INIT and sequence number 0, and a restart resends.
    in_limit = in_limit + 600;
    wait_core(200);
    ack_delay = 1000000;
    wait_core(30);
    phy_rst_n[0] = 1'b0;
    repeat (3) @(posedge tx_clk);
    expect_seq[0] = 0;
    started[0]    = 1'b0;
    need_init[0]  = 1'b1;
    #20000;
    phy_rst_n[0] = 1'b1;
    wait_core(200);
    restart(300);
    expect_replay;
    ack_delay = 40;
    wait_acknowledged("module reset");

    // Link reset: staging discarded, counts and tags back to 0
    in_limit = in_limit + 300;
    wait_core(100);
    @(posedge core_clk);
    link_up       <= 1'b0;
    reset_pending <= 1'b1;
    wait_core(200);
    @(posedge core_clk);
    link_zero     <= 1'b1;
    epoch_base    = in_count;
    ack_count_abs = 0;
    complete      = 0;
    for (index = 0; index < STORE_LIMIT; index = index + 1) begin
      arrivals[index] = 0;
    end
    for (index = 0; index < 2; index = index + 1) begin
      last_place[index] = -1;
      last_store[index] = 0;
    end
    @(posedge core_clk);
    link_zero     <= 1'b0;
    reset_pending <= 1'b0;
    ack_count     <= 8'd0;
    wait_core(300);
    in_limit = in_count + 500;
    restart(20);
    wait_acknowledged("link reset");

    $display("flits: %0d store, %0d IDLE, %0d INIT", store_flits, idle_flits, init_flits);
    if (errors == 0 && empty_cycles == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors, %0d empty link cycles)", errors, empty_cycles);
      $fatal(1);
    end
  end

  initial begin
    #300000000;
    $display("BENCH FAIL (watchdog)");
    $fatal(1);
  end

endmodule
