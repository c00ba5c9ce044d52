// ============================================================================
// rx_path_tb.sv    Unit testbench of the receive datapath
// ============================================================================

`timescale 1ns/1ps

module rx_path_tb;

  // --------------------------------------------------------------------------
  // Clock, reset and boundary signals
  // --------------------------------------------------------------------------

  reg          core_clk = 1'b0;
  reg          core_rst_n_sync = 1'b0;

  always #0.5 core_clk = ~core_clk;

  reg          store_valid_a = 1'b0;
  reg  [2:0]   store_group_a = 3'd0;
  reg  [6:0]   store_tag_a = 7'd0;
  reg  [127:0] store_payload_a = 128'd0;
  reg          store_valid_b = 1'b0;
  reg  [2:0]   store_group_b = 3'd0;
  reg  [6:0]   store_tag_b = 7'd0;
  reg  [127:0] store_payload_b = 128'd0;
  reg          rx_drain = 1'b0;
  reg          rx_clear = 1'b0;
  reg          rx_zero = 1'b0;
  reg          mesh_out_ready = 1'b0;

  wire         rx_idle;
  wire         rx_clear_done;
  wire         rx_discard;
  wire [7:0]   release_count;
  wire         mesh_out_valid;
  wire [45:0]  mesh_out_addr;
  wire [63:0]  mesh_out_mask;
  wire [511:0] mesh_out_data;

  // --------------------------------------------------------------------------
  // Receive datapath, wired as in the top
  // --------------------------------------------------------------------------

  wire [4:0]   write_valid;
  wire [34:0]  write_tag;
  wire [639:0] write_data;
  wire         steer_empty;
  wire         commit;
  wire [6:0]   head_tag;
  wire         egress_room;
  wire         egress_empty;
  wire [127:0] read_header;
  wire [511:0] read_data;

  rx_steer u_steer (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .store_valid_a   (store_valid_a),
    .store_group_a   (store_group_a),
    .store_tag_a     (store_tag_a),
    .store_payload_a (store_payload_a),
    .store_valid_b   (store_valid_b),
    .store_group_b   (store_group_b),
    .store_tag_b     (store_tag_b),
    .store_payload_b (store_payload_b),
    .rx_drain        (rx_drain),
    .write_valid     (write_valid),
    .write_tag       (write_tag),
    .write_data      (write_data),
    .steer_empty     (steer_empty)
  );

  rx_banks u_banks (
    .core_clk    (core_clk),
    .write_valid (write_valid),
    .write_tag   (write_tag),
    .write_data  (write_data),
    .read_valid  (commit),
    .read_tag    (head_tag),
    .read_header (read_header),
    .read_data   (read_data)
  );

  rx_tracker u_tracker (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .write_valid     (write_valid),
    .write_tag       (write_tag),
    .steer_empty     (steer_empty),
    .egress_room     (egress_room),
    .egress_empty    (egress_empty),
    .rx_drain        (rx_drain),
    .rx_clear        (rx_clear),
    .rx_zero         (rx_zero),
    .commit          (commit),
    .head_tag        (head_tag),
    .rx_idle         (rx_idle),
    .rx_clear_done   (rx_clear_done),
    .rx_discard      (rx_discard)
  );

  rx_release u_release (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .commit          (commit),
    .read_header     (read_header),
    .read_data       (read_data),
    .rx_clear        (rx_clear),
    .rx_zero         (rx_zero),
    .egress_room     (egress_room),
    .egress_empty    (egress_empty),
    .release_count   (release_count),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_ready  (mesh_out_ready),
    .mesh_out_addr   (mesh_out_addr),
    .mesh_out_mask   (mesh_out_mask),
    .mesh_out_data   (mesh_out_data)
  );

  // --------------------------------------------------------------------------
  // Test settings
  // --------------------------------------------------------------------------

  localparam MAX_STORES    = 4096;
  localparam LATENCY_LIMIT = 4;

  string  test_name;
  int     seed;
  int     errors;
  int     cycle = 0;
  bit     corrupt_check;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors = errors + 1;
    if (errors >= 10) begin
      $fatal(1, "FAIL %s seed %0d", test_name, seed);
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Far end: store contents, cutting and module delivery
  // --------------------------------------------------------------------------

  reg [45:0]  store_addr [0:MAX_STORES-1];
  reg [63:0]  store_mask [0:MAX_STORES-1];
  reg [511:0] store_data [0:MAX_STORES-1];
  reg [17:0]  store_extra [0:MAX_STORES-1];
  reg [4:0]   delivered [0:MAX_STORES-1];

  int total_stores;
  int next_cut;
  int window;
  int module_turn;
  bit sending;
  bit single_module;
  int deliver_percent_a;
  int deliver_percent_b;
  int stall_a;
  int stall_b;
  int stall_percent;
  int queue_a [$];
  int queue_b [$];

  // Egress side state, kept here because the credit window depends on it
  int transfers;
  int release_expected;

  task automatic new_epoch(input int stores);
    for (int index = 0; index < MAX_STORES; index++) begin
      store_addr[index]  = 46'({$urandom, $urandom});
      store_mask[index]  = {$urandom, $urandom};
      store_data[index]  = {16{$urandom}};
      store_extra[index] = 18'($urandom);
      delivered[index]   = 5'd0;
    end
    total_stores = stores;
    next_cut     = 0;
    transfers    = 0;
    queue_a.delete();
    queue_b.delete();
  endtask

  function automatic [127:0] flit_payload(input int flit);
    int store = flit / 5;
    int beat  = flit % 5;
    if (beat == 0) begin
      flit_payload = {store_extra[store], store_mask[store], store_addr[store]};
    end else begin
      flit_payload = store_data[store][(beat-1)*128 +: 128];
    end
  endfunction

  // Cut at most two flits a cycle, alternating between the modules, while
  // the store is inside the credit window.
  task automatic cut_flits();
    for (int count = 0; count < 2; count++) begin
      if (next_cut / 5 < total_stores && next_cut / 5 < transfers + window && queue_a.size() < 8 && queue_b.size() < 8) begin
        if (single_module || module_turn == 0) begin
          queue_a.push_back(next_cut);
        end else begin
          queue_b.push_back(next_cut);
        end
        module_turn = single_module ? 0 : 1 - module_turn;
        next_cut++;
      end
    end
  endtask

  int flit;
  int last_delivery_cycle;
  bit flood = 1'b0;

  // A directed script gives the flit of each module per cycle, -1 for none
  bit directed = 1'b0;
  int script_a [$];
  int script_b [$];

  task automatic take_flit(input int flit_index);
    delivered[flit_index / 5][flit_index % 5] = 1'b1;
    last_delivery_cycle = cycle;
  endtask

  always @(posedge core_clk) begin
    store_valid_a <= 1'b0;
    store_valid_b <= 1'b0;
    flit = -1;

    if (sending && directed) begin
      if (script_a.size() > 0) begin
        flit = script_a.pop_front();
        if (flit >= 0) begin
          store_valid_a   <= 1'b1;
          store_group_a   <= 3'(flit % 5);
          store_tag_a     <= 7'(flit / 5);
          store_payload_a <= flit_payload(flit);
          take_flit(flit);
        end
      end
      if (script_b.size() > 0) begin
        flit = script_b.pop_front();
        if (flit >= 0) begin
          store_valid_b   <= 1'b1;
          store_group_b   <= 3'(flit % 5);
          store_tag_b     <= 7'(flit / 5);
          store_payload_b <= flit_payload(flit);
          take_flit(flit);
        end
      end

    end else if (sending && flood) begin
      store_valid_a <= 1'b1;
      store_group_a <= 3'd1;
      store_tag_a   <= 7'($urandom);
      store_valid_b <= 1'b1;
      store_group_b <= 3'd1;
      store_tag_b   <= 7'($urandom);

    end else if (sending) begin
      cut_flits();

      if (stall_a > 0) begin
        stall_a = stall_a - 1;
      end else if ($urandom_range(99) < stall_percent) begin
        stall_a = $urandom_range(1, 6);
      end
      if (stall_b > 0) begin
        stall_b = stall_b - 1;
      end else if ($urandom_range(99) < stall_percent) begin
        stall_b = $urandom_range(1, 6);
      end

      if (queue_a.size() > 0 && stall_a == 0 && $urandom_range(99) < deliver_percent_a) begin
        flit = queue_a.pop_front();
        store_valid_a   <= 1'b1;
        store_group_a   <= 3'(flit % 5);
        store_tag_a     <= 7'(flit / 5);
        store_payload_a <= flit_payload(flit);
        take_flit(flit);
      end
      if (queue_b.size() > 0 && stall_b == 0 && $urandom_range(99) < deliver_percent_b) begin
        flit = queue_b.pop_front();
        store_valid_b   <= 1'b1;
        store_group_b   <= 3'(flit % 5);
        store_tag_b     <= 7'(flit / 5);
        store_payload_b <= flit_payload(flit);
        take_flit(flit);
      end
    end
  end

  task automatic run_script();
    directed = 1'b1;
    sending  = 1'b1;
    while (script_a.size() > 0 || script_b.size() > 0) begin
      wait_cycles(1);
    end
    directed = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Mesh egress: ready patterns and scoreboard
  // --------------------------------------------------------------------------

  // 0 always ready, 1 random, 2 long stalls, 3 drop ready one cycle after
  // valid rises, 4 never ready
  int  ready_mode;
  int  ready_percent;
  int  ready_burst;
  bit  previous_valid;
  bit  previous_ready;
  reg  [621:0] previous_store;
  int  first_valid_cycle;
  int  transfer_cycle [0:MAX_STORES-1];

  int         store;
  reg [621:0] expected;

  always @(posedge core_clk) begin
    if (core_rst_n_sync) begin
      if ($isunknown({mesh_out_valid, rx_idle, rx_clear_done, rx_discard, release_count})) begin
        fail("control output unknown");
      end
      if (previous_valid && !previous_ready) begin
        if (!mesh_out_valid) begin
          fail("mesh_out_valid fell before the transfer");
        end else if ({mesh_out_data, mesh_out_mask, mesh_out_addr} !== previous_store) begin
          fail("store fields changed before the transfer");
        end
      end
      if (release_count !== release_expected[7:0]) begin
        fail($sformatf("release_count %0d, expected %0d", release_count, release_expected[7:0]));
      end
      if (mesh_out_valid && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      if (mesh_out_valid && mesh_out_ready) begin
        store    = transfers;
        expected = {store_data[store], store_mask[store], store_addr[store]};
        if (corrupt_check && store == 5) begin
          expected[0] = !expected[0];
        end
        if (store >= total_stores) begin
          fail("store released beyond the last one sent");
        end else if (delivered[store] != 5'b11111) begin
          fail($sformatf("store %0d released with flits %b", store, delivered[store]));
        end else if ({mesh_out_data, mesh_out_mask, mesh_out_addr} !== expected) begin
          fail($sformatf("store %0d released with wrong contents (addr %h, expected %h)", store, mesh_out_addr, expected[45:0]));
        end
        transfer_cycle[store] = cycle;
        transfers++;
        release_expected++;
      end
    end else begin
      if (mesh_out_valid !== 1'b0) begin
        fail("mesh_out_valid high in reset");
      end
    end

    case (ready_mode)
      0: mesh_out_ready <= 1'b1;
      1: mesh_out_ready <= $urandom_range(99) < ready_percent;
      2: begin
        if (ready_burst > 0) begin
          ready_burst = ready_burst - 1;
        end else begin
          ready_burst = $urandom_range(1, 40);
          mesh_out_ready <= !mesh_out_ready;
        end
      end
      3: mesh_out_ready <= !(mesh_out_valid && !previous_valid);
      default: mesh_out_ready <= 1'b0;
    endcase

    previous_valid = core_rst_n_sync && mesh_out_valid;
    previous_ready = mesh_out_ready;
    previous_store = {mesh_out_data, mesh_out_mask, mesh_out_addr};
  end

  // --------------------------------------------------------------------------
  // Hazard coverage
  // --------------------------------------------------------------------------

  // The bench looks inside the units to confirm that random traffic reaches
  // the conflict queue, both egress holding registers full and a full holding count.
  int cover_queued;
  int cover_queue_pair;
  int cover_both_held;
  int cover_room_stall;
  int cover_back_to_back;
  bit previous_commit;

  always @(posedge core_clk) begin
    if (core_rst_n_sync) begin
      if (u_steer.slot_valid != 4'b0000) begin
        cover_queued++;
      end
      if ($countones(u_steer.slot_valid) >= 2) begin
        cover_queue_pair++;
      end
      if (u_release.entry_valid == 2'b11) begin
        cover_both_held++;
      end
      if (u_tracker.head_mask == 5'b11111 && !egress_room) begin
        cover_room_stall++;
      end
      if (commit && previous_commit) begin
        cover_back_to_back++;
      end
    end
    previous_commit = core_rst_n_sync && commit;
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  // Test sequences act 0.2 ns after an edge, clear of the bench's own
  // edge-triggered processes.
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  // The reset is asserted and released between edges. Flits are presented
  // in the first cycle after the release.
  task automatic apply_reset(input int length);
    core_rst_n_sync = 1'b0;
    sending         = 1'b0;
    rx_drain        = 1'b0;
    rx_clear        = 1'b0;
    rx_zero         = 1'b0;
    wait_cycles(length - 1);
    new_epoch(total_stores);
    release_expected = 0;
    traffic_settings();
    sending = 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n_sync = 1'b1;
    #0.1;
  endtask

  task automatic wait_all_released(input int limit);
    int start = cycle;
    while (transfers < total_stores) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("time-out with %0d of %0d stores released", transfers, total_stores));
        return;
      end
    end
  endtask

  // Restart as link control does: stop the flits, drain, clear once idle.
  // Flits still queued at the far end are lost, as on a link error.
  task automatic restart(input bit zero);
    int discards;
    int expected_discards;
    int start;

    sending = 1'b0;
    queue_a.delete();
    queue_b.delete();
    wait_cycles(1);
    rx_drain = 1'b1;
    if (ready_mode == 4) begin
      ready_mode = 1;
    end

    start = cycle;
    while (!rx_idle) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        fail("rx_idle never rose in the drain");
        return;
      end
    end
    if (delivered[transfers] == 5'b11111 && transfers < total_stores) begin
      fail($sformatf("rx_idle with complete store %0d at the head", transfers));
    end

    wait_cycles($urandom_range(0, 3));
    if (!rx_idle) begin
      fail("rx_idle fell during the drain");
    end
    expected_discards = 0;
    for (int store = transfers; store < transfers + 128 && store < MAX_STORES; store++) begin
      if (delivered[store] != 5'd0) begin
        expected_discards++;
      end
    end

    rx_clear = 1'b1;
    rx_zero = zero;
    wait_cycles(1);
    rx_clear = 1'b0;
    rx_zero = 1'b0;
    if (zero) begin
      release_expected = 0;
    end

    discards = 0;
    start = cycle;
    forever begin
      wait_cycles(1);
      if (rx_discard) begin
        discards++;
      end
      if (rx_clear_done) begin
        break;
      end
      if (cycle - start > 300) begin
        fail("rx_clear_done never came");
        return;
      end
    end
    if (discards != expected_discards) begin
      fail($sformatf("%0d discards, expected %0d", discards, expected_discards));
    end
    $display("cycle %0d: restart (zero %0d) after %0d stores, %0d discarded", cycle, zero, transfers, discards);

    rx_drain = 1'b0;
    if (zero) begin
      new_epoch(total_stores);
    end else begin
      for (int store = transfers; store < MAX_STORES; store++) begin
        delivered[store] = 5'd0;
      end
      next_cut = 5 * transfers;
    end
    module_turn = $urandom_range(1);
    sending = 1'b1;
  endtask

  task automatic traffic_settings();
    window            = ($urandom_range(1) == 32'd0) ? 64 : 128;
    single_module     = $urandom_range(9) == 32'd0;
    deliver_percent_a = $urandom_range(40, 100);
    deliver_percent_b = $urandom_range(40, 100);
    stall_percent     = $urandom_range(0, 10);
    ready_mode        = $urandom_range(0, 3);
    ready_percent     = $urandom_range(10, 100);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    corrupt_check = $test$plusargs("corrupt_check");
    void'($urandom(seed));

    errors            = 0;
    sending           = 1'b0;
    window            = 64;
    module_turn       = 0;
    single_module     = 1'b0;
    deliver_percent_a = 100;
    deliver_percent_b = 100;
    stall_percent     = 0;
    ready_mode        = 0;
    ready_percent     = 100;
    first_valid_cycle = -1;
    release_expected  = 0;
    new_epoch(0);

    wait_cycles(4);
    core_rst_n_sync = 1'b1;
    wait_cycles(2);

    case (test_name)

      // Single store, every flit in its own cycle pair, mesh ready
      "latency": begin
        int latency;
        new_epoch(1);
        sending = 1'b1;
        wait_all_released(50);
        // The last flit is driven at edge last_delivery_cycle and written at
        // the next edge (c5). mesh_out_valid is first seen at the edge after
        // the one that loads the egress register.
        latency = first_valid_cycle - 1 - (last_delivery_cycle + 1);
        $display("FIGURE rx_path_latency_cycles %0d", latency);
        if (latency > LATENCY_LIMIT) begin
          fail("latency from the bank write to mesh_out_valid over the limit");
        end
      end

      // Both modules at full rate, module B late by 0 to 4 cycles, mesh
      // ready. One of the offsets puts both modules on one bank group in
      // every cycle.
      "throughput": begin
        real worst;
        worst = 0.0;
        window = 128;
        for (int offset = 0; offset < 5; offset++) begin
          real rate;
          int  queued_before;
          queued_before = cover_queued;
          new_epoch(400);
          release_expected = 0;
          module_turn = 0;
          stall_b = offset + 1;
          sending = 1'b1;
          wait_all_released(5000);
          sending = 1'b0;
          rate = real'(transfer_cycle[350] - transfer_cycle[50]) / 300.0;
          $display("offset %0d cycles: %0.3f core cycles per store, %0d cycles with a flit queued", offset, rate, cover_queued - queued_before);
          if (rate > worst) begin
            worst = rate;
          end
          restart(1'b1);
          sending = 1'b0;
        end
        new_epoch(0);
        $display("FIGURE rx_path_cycles_per_store %0.3f", worst);
        if (worst > 2.5) begin
          fail("throughput below two flits a cycle");
        end
      end

      // Random flit timing, skew and mesh stalls, with restarts
      "random": begin
        int restarts;
        restarts = 0;
        new_epoch(3000);
        traffic_settings();
        sending = 1'b1;
        while (transfers < total_stores && errors == 0) begin
          wait_cycles($urandom_range(50, 600));
          restarts++;
          case (restarts > 12 ? 2 : $urandom_range(0, 5))
            0: restart(1'b0);
            1: begin
              restart(1'b1);
              traffic_settings();
            end
            default: traffic_settings();
          endcase
          if (cycle > 200000) begin
            fail("time-out in random traffic");
          end
        end
        ready_mode = 0;
        wait_all_released(5000);
      end

      // Restart while complete stores wait at a stalled egress
      "stalled_restart": begin
        new_epoch(400);
        traffic_settings();
        window = 128;
        ready_mode = 4;
        sending = 1'b1;
        wait_cycles(300);
        restart(1'b0);
        ready_mode = 4;
        wait_cycles(200);
        restart(1'b1);
        ready_mode = 2;
        wait_all_released(20000);
      end

      // Core reset in traffic, then flits in the first cycle after reset
      "reset": begin
        for (int round = 0; round < 4; round++) begin
          new_epoch(300);
          traffic_settings();
          sending = 1'b1;
          wait_cycles($urandom_range(20, 400));
          apply_reset(16);
          wait_all_released(20000);
          restart(1'b1);
          sending = 1'b0;
        end
        new_epoch(0);
      end

      // The flit that completes the head store waits in the conflict queue
      // in the first drain cycle, so rx_idle must stay low for that cycle.
      "drain_queued": begin
        new_epoch(2);
        script_a = '{0, 2, 5, 9};
        script_b = '{1, 3, 6, 4};
        run_script();
        restart(1'b0);
        wait_all_released(200);
      end

      // Same-group flits back to back on one module, which the cutter never
      // sends but the queue must still order: a queued flit meets a new flit
      // of its group, and two flits of one group are held at once.
      "queue_priority": begin
        new_epoch(4);
        script_a = '{0, 10, 11,  7,  2, 13, 4, 14, 15, 17};
        script_b = '{5,  1,  6, 12,  8,  3, 9, 19, 16, 18};
        ready_mode = 1;
        ready_percent = 30;
        run_script();
        sending = 1'b0;
        wait_all_released(200);
        if (cover_queue_pair == 0) begin
          fail("two queued flits never held together");
        end
      end

      // Both modules send one bank group every cycle, which the cutter never
      // does. The conflict queue overflows and its assertion must fire.
      "bad_stream": begin
        new_epoch(0);
        flood = 1'b1;
        sending = 1'b1;
        wait_cycles(20);
        sending = 1'b0;
        wait_cycles(5);
      end

      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    wait_cycles(5);
    if (errors == 0 && transfers != total_stores) begin
      fail($sformatf("%0d of %0d stores released", transfers, total_stores));
    end
    $display("COVER queued %0d, two queued %0d, both held %0d, holding full %0d, back-to-back commits %0d",
             cover_queued, cover_queue_pair, cover_both_held, cover_room_stall, cover_back_to_back);
    if (test_name == "random" && (cover_queued == 0 || cover_both_held == 0 || cover_room_stall == 0 || cover_back_to_back == 0)) begin
      fail("random traffic missed a hazard");
    end
    if (errors == 0) begin
      $display("PASS %s seed %0d, %0d stores, %0d cycles", test_name, seed, transfers, cycle);
    end else begin
      $fatal(1, "FAIL %s seed %0d", test_name, seed);
    end
    $finish;
  end

endmodule
