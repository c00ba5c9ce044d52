// ============================================================================
// ring_node_tb.v
// Unit bench for ring_node: packets, registers, crossings
// ============================================================================

`timescale 1ps/1ps

module ring_node_tb;

  localparam [3:0] NODE = 4'h5;

  localparam [1:0] OP_READ  = 2'd0;
  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_RDRSP = 2'd2;
  localparam [1:0] OP_WRACK = 2'd3;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  reg ring_clk   = 1'b0;
  reg core_clk   = 1'b0;
  reg ring_rst_n = 1'b0;
  reg core_rst_n = 1'b0;

  always begin
    #5000;
    ring_clk = ~ring_clk;
  end

  always begin
    #470;
    core_clk = 1'b1;
    #471;
    core_clk = 1'b0;
  end

  wire core_rst_n_sync;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  reg         ring_in_valid = 1'b0;
  reg  [15:0] ring_in_data  = 16'd0;
  reg  [15:0] status_base   = 16'd0;

  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [1:0]  cfg_tx_enable;
  wire        cfg_restart;

  // Every status field derives from status_base, so that a read can be
  // traced to the value it came from.
  ring_node dut (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .scan_mode             (1'b0),
    .ring_node_id          (NODE),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .core_clk              (core_clk),
    .core_rst_n_sync       (core_rst_n_sync),
    .cfg_tx_enable         (cfg_tx_enable),
    .cfg_restart           (cfg_restart),
    .status_state          (status_base[1:0]),
    .status_rx_joined      (status_base[3:2]),
    .status_tx_joined      (status_base[5:4]),
    .status_mod_down       (status_base[7:6]),
    .status_restart_number (status_base[15:8]),
    .count_crc             (status_base ^ 16'h1111),
    .count_link_err        (status_base ^ 16'h2222),
    .count_restarts        (status_base ^ 16'h3333),
    .count_rx_discard      (status_base ^ 16'h4444),
    .count_tx_discard      (status_base ^ 16'h5555)
  );

  // --------------------------------------------------------------------------
  // Output checker, exactly two ring cycles after each input word
  // --------------------------------------------------------------------------

  integer errors = 0;
  integer seed   = 3;

  reg        expect_valid [0:2];
  reg [15:0] expect_data  [0:2];
  reg [15:0] expect_mask  [0:2];
  reg [15:0] captured_value;
  reg        check_on     = 1'b0;

  initial begin
    expect_valid[0] = 1'b0;
    expect_valid[1] = 1'b0;
    expect_valid[2] = 1'b0;
    expect_data[0]  = 16'd0;
    expect_data[1]  = 16'd0;
    expect_data[2]  = 16'd0;
    expect_mask[0]  = 16'd0;
    expect_mask[1]  = 16'd0;
    expect_mask[2]  = 16'd0;
  end

  // Shift the expectations and compare, then drive an idle cycle unless a
  // stimulus task overrides it 1 ps later.
  always @(negedge ring_clk) begin
    expect_valid[2] = expect_valid[1];
    expect_data[2]  = expect_data[1];
    expect_mask[2]  = expect_mask[1];
    expect_valid[1] = expect_valid[0];
    expect_data[1]  = expect_data[0];
    expect_mask[1]  = expect_mask[0];
    expect_valid[0] = 1'b0;
    expect_data[0]  = 16'd0;
    expect_mask[0]  = 16'd0;
    if (check_on) begin
      if (ring_out_valid !== expect_valid[2]) begin
        $display("ERROR: ring_out_valid %b, expected %b at %0t", ring_out_valid, expect_valid[2], $time);
        errors = errors + 1;
      end else if (expect_valid[2] && (((ring_out_data ^ expect_data[2]) & expect_mask[2]) != 16'd0)) begin
        $display("ERROR: ring_out_data %h, expected %h (mask %h) at %0t", ring_out_data, expect_data[2], expect_mask[2], $time);
        errors = errors + 1;
      end
    end
    captured_value = ring_out_data;
    ring_in_valid  = 1'b0;
    ring_in_data   = {$random(seed)};
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  task send_word;
    input        valid;
    input [15:0] data;
    input        out_valid;
    input [15:0] out_data;
    input [15:0] out_mask;
    begin
      @(negedge ring_clk);
      #1;
      ring_in_valid   = valid;
      ring_in_data    = data;
      expect_valid[0] = out_valid;
      expect_data[0]  = out_data;
      expect_mask[0]  = out_mask;
    end
  endtask

  // A packet for this node, answered with value (only the bits in mask checked)
  task access;
    input [1:0]  op;
    input [5:0]  address;
    input [15:0] data;
    input [15:0] value;
    input [15:0] mask;
    reg   [15:0] command;
    begin
      command = {op, NODE, address, 4'ha};
      send_word(1'b1, command, 1'b1, {1'b1, command[14:0]}, 16'hffff);
      send_word(1'b1, data, 1'b1, value, mask);
    end
  endtask

  task read_register;
    input [5:0]  address;
    input [15:0] value;
    begin
      access(OP_READ, address, {$random(seed)}, value, 16'hffff);
    end
  endtask

  task write_register;
    input [5:0]  address;
    input [15:0] data;
    input [15:0] value;
    begin
      access(OP_WRITE, address, data, value, 16'hffff);
    end
  endtask

  // A word that must pass unchanged
  task pass_word;
    input        valid;
    input [15:0] data;
    begin
      send_word(valid, data, valid, data, 16'hffff);
    end
  endtask

  task idle;
    input integer cycles;
    integer count;
    begin
      for (count = 0; count < cycles; count = count + 1) begin
        send_word(1'b0, 16'd0, 1'b0, 16'd0, 16'd0);
      end
    end
  endtask

  // Read a register and return the value seen two cycles later
  task sample_register;
    input  [5:0]  address;
    output [15:0] value;
    begin
      access(OP_READ, address, 16'd0, 16'd0, 16'd0);
      @(negedge ring_clk);
      @(negedge ring_clk);
      #2;
      value = captured_value;
    end
  endtask

  // --------------------------------------------------------------------------
  // Core-side monitors
  // --------------------------------------------------------------------------

  integer restart_pulses = 0;
  reg     restart_last   = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (cfg_restart) begin
      restart_pulses = restart_pulses + 1;
      if (restart_last) begin
        $display("ERROR: cfg_restart longer than one cycle at %0t", $time);
        errors = errors + 1;
      end
    end
    restart_last = cfg_restart;
  end

  // Error lines of a check that fires at every edge are capped
  localparam integer SHOWN = 5;

  // CONTROL's core copy, in and out of core reset
  reg [1:0] control_seen    = 2'bxx;
  integer   control_stable  = 0;
  integer   control_errors  = 0;

  always @(negedge core_clk) begin
    if ((^dut.control_tx_disable === 1'bx) || (dut.control_tx_disable !== control_seen)) begin
      control_seen   = dut.control_tx_disable;
      control_stable = 0;
    end else if (control_stable < 3) begin
      control_stable = control_stable + 1;
    end
    if (control_stable >= 3 && cfg_tx_enable !== ~control_seen) begin
      control_errors = control_errors + 1;
      if (control_errors <= SHOWN) begin
        $display("ERROR: cfg_tx_enable %b does not follow CONTROL %b (core_rst_n_sync %b) at %0t",
                 cfg_tx_enable, ~control_seen, core_rst_n_sync, $time);
      end
      errors = errors + 1;
    end
  end

  // Snapshot hold at each ring copy. The hold is loaded a core cycle or
  // more before the ring side can see the change that asks for the copy,
  // and that change takes two ring edges through the synchronizer, so the
  // hold must have been stable for more than a ring period at the copy.
  localparam integer HOLD_STABLE = 15000;

  time    hold_changed_at = 0;
  integer snapshot_errors = 0;
  integer snapshot_copies = 0;

  always @(dut.snapshot_hold) begin
    hold_changed_at = $time;
  end

  // A copy is a ring edge with the load high or one at which the shadow
  // changes
  reg [95:0] shadow_before;
  reg        load_before;

  always @(posedge ring_clk) begin
    shadow_before = dut.snapshot_shadow;
    load_before   = dut.snapshot_load;
    #1;
    if (load_before === 1'b1 || dut.snapshot_shadow !== shadow_before) begin
      snapshot_copies = snapshot_copies + 1;
      if ($time - 1 - hold_changed_at < HOLD_STABLE) begin
        snapshot_errors = snapshot_errors + 1;
        if (snapshot_errors <= SHOWN) begin
          $display("ERROR: snapshot_hold changed %0d ps before the ring copied it (core_rst_n_sync %b) at %0t",
                   $time - 1 - hold_changed_at, core_rst_n_sync, $time - 1);
        end
        errors = errors + 1;
      end
    end
  end

  // Status count, one step per core cycle
  reg     status_counting = 1'b0;
  integer status_steps    = 0;

  always @(posedge core_clk) begin
    if (status_counting) begin
      #100;
      status_base  = status_base + 16'd1;
      status_steps = status_steps + 1;
    end
  end

  // Status history: a read must return the value now or one held in the
  // last microsecond.
  reg  [15:0] status_previous = 16'd0;
  time        status_changed  = 0;

  task set_status;
    input [15:0] value;
    begin
      @(posedge core_clk);
      #100;
      status_previous = status_base;
      status_base     = value;
      status_changed  = $time;
    end
  endtask

  task check_status_read;
    input [5:0]  address;
    input [15:0] salt;
    reg   [15:0] value;
    begin
      sample_register(address, value);
      if ((value != (status_base ^ salt)) &&
          !((value == (status_previous ^ salt)) && ($time - status_changed < 1000000))) begin
        $display("ERROR: register %h read %h, status %h at %0t", address, value, status_base ^ salt, $time);
        errors = errors + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  localparam integer RESET_MINIMUM = 160000;

  reg [15:0] value;
  reg [15:0] status_at_assert;
  reg [15:0] status_at_release;
  integer    status_start;
  integer    round;
  integer    direction;
  integer    offset;
  integer    pulses_before;
  integer    pulses_release;
  integer    restart_cases_late;
  integer    restart_cases_early;

  initial begin
    #(50000);
    core_rst_n = 1'b1;

    // Words in the first two cycles after ring_rst_n rises are dropped
    @(negedge ring_clk);
    #1;
    ring_rst_n    = 1'b1;
    check_on      = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = 16'h1234;
    send_word(1'b1, 16'h2345, 1'b0, 16'd0, 16'd0);
    pass_word(1'b1, {OP_RDRSP, NODE, 6'h01, 4'h0});
    pass_word(1'b1, 16'h0042);
    idle(2);

    // Reset values, and a STATUS read in the first usable cycle
    set_status(16'h8137);
    #(1000000);
    read_register(6'h00, 16'h0D2D);
    read_register(6'h01, 16'h0003);
    read_register(6'h02, 16'h0000);
    read_register(6'h03, 16'h8137);
    read_register(6'h04, 16'h8137 ^ 16'h1111);
    read_register(6'h05, 16'h8137 ^ 16'h2222);
    read_register(6'h06, 16'h8137 ^ 16'h3333);
    read_register(6'h07, 16'h8137 ^ 16'h4444);
    read_register(6'h08, 16'h8137 ^ 16'h5555);
    read_register(6'h09, 16'h0000);
    read_register(6'h3f, 16'h0000);
    idle(3);

    // CONTROL reaches core_clk, other bits read 0
    write_register(6'h01, 16'hfff1, 16'h0001);
    idle(2);
    if (cfg_tx_enable != 2'b01) begin
      $display("ERROR: cfg_tx_enable %b after CONTROL = 1", cfg_tx_enable);
      errors = errors + 1;
    end
    read_register(6'h01, 16'h0001);
    write_register(6'h01, 16'h0002, 16'h0002);
    idle(2);
    if (cfg_tx_enable != 2'b10) begin
      $display("ERROR: cfg_tx_enable %b after CONTROL = 2", cfg_tx_enable);
      errors = errors + 1;
    end
    write_register(6'h01, 16'h0000, 16'h0000);
    idle(2);
    if (cfg_tx_enable != 2'b00) begin
      $display("ERROR: cfg_tx_enable %b after CONTROL = 0", cfg_tx_enable);
      errors = errors + 1;
    end

    // Read-only and unmapped registers ignore writes
    write_register(6'h00, 16'hffff, 16'h0D2D);
    write_register(6'h03, 16'h0000, 16'h8137);
    write_register(6'h05, 16'h0000, 16'h8137 ^ 16'h2222);
    write_register(6'h20, 16'hffff, 16'h0000);
    read_register(6'h00, 16'h0D2D);

    // RESTART: one pulse per accepted write, reads 1 until idle again
    pulses_before = restart_pulses;
    write_register(6'h02, 16'h0001, 16'h0001);
    read_register(6'h02, 16'h0001);
    access(OP_WRITE, 6'h02, 16'h0001, 16'h0000, 16'h0000);
    access(OP_WRITE, 6'h02, 16'h0000, 16'h0000, 16'h0000);
    idle(20);
    read_register(6'h02, 16'h0000);
    if (restart_pulses != pulses_before + 1) begin
      $display("ERROR: %0d restart pulses for one request", restart_pulses - pulses_before);
      errors = errors + 1;
    end
    write_register(6'h02, 16'hfffe, 16'h0000);
    write_register(6'h02, 16'h0000, 16'h0000);
    idle(20);
    if (restart_pulses != pulses_before + 1) begin
      $display("ERROR: restart pulse without a request");
      errors = errors + 1;
    end
    write_register(6'h02, 16'h0001, 16'h0001);
    idle(20);
    read_register(6'h02, 16'h0000);
    if (restart_pulses != pulses_before + 2) begin
      $display("ERROR: second request gave %0d pulses", restart_pulses - pulses_before - 1);
      errors = errors + 1;
    end

    // Writes back to back, while the handshake is busy: one pulse each time
    for (round = 0; round < 8; round = round + 1) begin
      pulses_before = restart_pulses;
      write_register(6'h02, 16'h0001, 16'h0001);
      while (restart_pulses == pulses_before) begin
        write_register(6'h02, 16'h0001, 16'h0001);
      end
      value = 16'h0001;
      while (value != 16'h0000) begin
        sample_register(6'h02, value);
      end
      if (restart_pulses != pulses_before + 1) begin
        $display("ERROR: busy writes gave %0d pulses", restart_pulses - pulses_before);
        errors = errors + 1;
      end
    end

    // Forwarding: other nodes, responses, malformed words
    pass_word(1'b1, {OP_READ, 4'h3, 6'h01, 4'h0});
    pass_word(1'b1, 16'hbeef);
    pass_word(1'b1, {OP_WRITE, 4'hf, 6'h01, 4'h0});
    pass_word(1'b1, 16'h0000);
    pass_word(1'b1, {OP_WRACK, NODE, 6'h01, 4'h0});
    pass_word(1'b1, 16'h1111);
    pass_word(1'b1, {OP_READ, NODE, 6'h00, 4'h0});
    idle(1);
    pass_word(1'b1, {OP_WRITE, NODE, 6'h01, 4'h0});
    pass_word(1'b0, 16'h0003);
    idle(2);
    read_register(6'h01, 16'h0000);

    // Back to back packets, then a packet followed by a lone command
    read_register(6'h00, 16'h0D2D);
    write_register(6'h01, 16'h0003, 16'h0003);
    read_register(6'h01, 16'h0003);
    pass_word(1'b1, {OP_WRITE, NODE, 6'h01, 4'h0});
    idle(1);
    read_register(6'h01, 16'h0003);

    // Random traffic for other nodes passes unchanged
    for (round = 0; round < 200; round = round + 1) begin
      value = {$random(seed)};
      if (value[13:10] == NODE) begin
        value[13:10] = ~NODE;
      end
      pass_word(value[0] | value[1], value);
    end
    idle(2);

    // Status follows the core within a microsecond, reads are never torn
    for (round = 0; round < 20; round = round + 1) begin
      set_status({$random(seed)});
      check_status_read(6'h03, 16'h0000);
      check_status_read(6'h04, 16'h1111);
      check_status_read(6'h08, 16'h5555);
    end
    set_status(16'h5a5a);
    #(1000000);
    read_register(6'h03, 16'h5a5a);
    read_register(6'h07, 16'h5a5a ^ 16'h4444);

    // Ring reset: CONTROL and RESTART return to reset values, STATUS stays
    // fresh in the first usable cycle
    write_register(6'h01, 16'h0000, 16'h0000);
    idle(4);
    check_on = 1'b0;
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    #(200000);
    set_status(16'h0f0f);
    #(1000000);
    if (cfg_tx_enable != 2'b11) begin
      $display("ERROR: cfg_tx_enable %b after ring reset", cfg_tx_enable);
      errors = errors + 1;
    end
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    check_on   = 1'b1;
    idle(1);
    read_register(6'h03, 16'h0f0f);
    read_register(6'h01, 16'h0003);
    read_register(6'h02, 16'h0000);

    // A request cleared by a ring reset before the core took it is lost
    pulses_before = restart_pulses;
    write_register(6'h02, 16'h0001, 16'h0001);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    check_on   = 1'b0;
    #(200000);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    check_on   = 1'b1;
    idle(1);
    read_register(6'h02, 16'h0000);
    idle(20);
    read_register(6'h02, 16'h0000);
    if (restart_pulses != pulses_before) begin
      $display("ERROR: request lost to a ring reset gave %0d pulses", restart_pulses - pulses_before);
      errors = errors + 1;
    end

    // A request taken before a ring reset is not repeated
    write_register(6'h02, 16'h0001, 16'h0001);
    idle(2);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    check_on   = 1'b0;
    #(200000);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    check_on   = 1'b1;
    idle(1);
    read_register(6'h02, 16'h0000);
    idle(20);
    read_register(6'h02, 16'h0000);
    if (restart_pulses != pulses_before + 1) begin
      $display("ERROR: request across a ring reset gave %0d pulses", restart_pulses - pulses_before);
      errors = errors + 1;
    end

    // A command word dropped in the last cycle of the drop window does not
    // frame the next word, which is handled as a command
    check_on = 1'b0;
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    #(200000);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    check_on   = 1'b1;
    send_word(1'b1, {OP_WRITE, NODE, 6'h01, 4'h0}, 1'b0, 16'd0, 16'd0);
    read_register(6'h00, 16'h0D2D);
    read_register(6'h01, 16'h0003);
    idle(2);

    // Core reset: CONTROL kept throughout, the snapshot loop recovers
    write_register(6'h01, 16'h0001, 16'h0001);
    idle(2);
    if (cfg_tx_enable !== 2'b01) begin
      $display("ERROR: cfg_tx_enable %b before core reset, expected 01", cfg_tx_enable);
      errors = errors + 1;
    end
    core_rst_n = 1'b0;
    set_status(16'h7777);
    for (round = 0; round < 10; round = round + 1) begin
      #(18000);
      if (cfg_tx_enable !== 2'b01) begin
        $display("ERROR: cfg_tx_enable %b in core reset, expected 01 at %0t", cfg_tx_enable, $time);
        errors = errors + 1;
      end
    end
    core_rst_n = 1'b1;
    for (round = 0; round < 6; round = round + 1) begin
      @(posedge core_clk);
      #1;
      if (cfg_tx_enable !== 2'b01) begin
        $display("ERROR: cfg_tx_enable %b %0d core cycles after core reset, expected 01", cfg_tx_enable, round + 1);
        errors = errors + 1;
      end
    end
    #(1000000);
    read_register(6'h03, 16'h7777);
    idle(3);

    // RESTART request in flight across a core reset: one pulse in all
    restart_cases_late  = 0;
    restart_cases_early = 0;
    for (round = 0; round <= 24; round = round + 1) begin
      pulses_before = restart_pulses;
      write_register(6'h02, 16'h0001, 16'h0001);
      #(round * 3000);
      if (dut.restart_core === 1'b1 && dut.u_restart_ack_sync.sync_meta === 1'b0)
        restart_cases_late = restart_cases_late + 1;
      if (dut.restart_core === 1'b0 && dut.restart_request === 1'b1)
        restart_cases_early = restart_cases_early + 1;
      core_rst_n = 1'b0;
      #(RESET_MINIMUM);
      core_rst_n     = 1'b1;
      pulses_release = restart_pulses;
      #(300000);
      if (restart_pulses != pulses_before + 1) begin
        $display("ERROR: %0d cfg_restart pulses for a request across a core reset %0d ps after the write",
                 restart_pulses - pulses_before, round * 3000);
        errors = errors + 1;
      end
      if (pulses_release != pulses_before && restart_pulses != pulses_release) begin
        $display("ERROR: second cfg_restart pulse after the core reset release, reset %0d ps after the write",
                 round * 3000);
        errors = errors + 1;
      end
      sample_register(6'h02, value);
      if (value !== 16'h0000) begin
        $display("ERROR: RESTART reads %h after a request across a core reset %0d ps after the write",
                 value, round * 3000);
        errors = errors + 1;
      end
      idle(2);
    end
    if (restart_cases_late == 0 || restart_cases_early == 0) begin
      $display("ERROR: restart cases missed a phase: %0d with the core copy high before the acknowledge, %0d before the copy",
               restart_cases_late, restart_cases_early);
      errors = errors + 1;
    end

    // Core reset 0 to 64 core cycles after a hold load, the first or the
    // second after a pause, with the status counting up every core cycle.
    // A read in the reset must return a value from before the assertion,
    // reads from four ring cycles after the release one from after it.
    for (direction = 0; direction < 2; direction = direction + 1) begin
      status_base     = 16'h0100;
      status_start    = status_base;
      status_steps    = 0;
      status_counting = 1'b1;
      for (offset = 0; offset <= 64; offset = offset + (offset < 12 ? 1 : 4)) begin
        #(100000);
        repeat (direction + 1) @(dut.snapshot_hold);
        repeat (offset) @(posedge core_clk);
        #(200);
        status_at_assert = status_base;
        core_rst_n       = 1'b0;
        fork
          begin
            #(RESET_MINIMUM);
            status_at_release = status_base;
            core_rst_n        = 1'b1;
          end
          begin
            #(60000);
            sample_register(6'h03, value);
            if (value < 16'h0100 || value > status_at_assert) begin
              $display("ERROR: STATUS read %h in core reset, not a snapshot from before the reset (%h at the assertion, load %0d after a pause, %0d core cycles) at %0t",
                       value, status_at_assert, direction + 1, offset, $time);
              errors = errors + 1;
            end
          end
        join
        if (core_rst_n_sync !== 1'b0) begin
          $display("ERROR: STATUS read in core reset ended after the release at %0t", $time);
          errors = errors + 1;
        end
        #(40000);
        sample_register(6'h03, value);
        if (value < status_at_release || value > status_base) begin
          $display("ERROR: STATUS read %h four ring cycles after the core reset, presented %h to %h (load %0d after a pause, %0d core cycles) at %0t",
                   value, status_at_release, status_base, direction + 1, offset, $time);
          errors = errors + 1;
        end
        #(1000000);
        sample_register(6'h03, value);
        if (value < status_at_release || value > status_base) begin
          $display("ERROR: STATUS read %h a microsecond after the core reset, presented %h to %h (load %0d after a pause, %0d core cycles) at %0t",
                   value, status_at_release, status_base, direction + 1, offset, $time);
          errors = errors + 1;
        end
      end
      status_counting = 1'b0;
      if (status_start + status_steps > 16'hffff) begin
        $display("ERROR: status count wrapped in the snapshot cases, %0d steps from %h", status_steps, status_start);
        errors = errors + 1;
      end
    end
    idle(3);

    if (control_errors > SHOWN)
      $display("ERROR: %0d more cfg_tx_enable errors", control_errors - SHOWN);
    if (snapshot_errors > SHOWN)
      $display("ERROR: %0d more snapshot_hold errors", snapshot_errors - SHOWN);

    if (errors == 0) begin
      $display("PASS ring_node_tb (%0d restart pulses, %0d snapshot copies)", restart_pulses, snapshot_copies);
    end else begin
      $display("FAIL ring_node_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200 * 1000 * 1000);
    $display("FAIL ring_node_tb: watchdog");
    $finish;
  end

endmodule
