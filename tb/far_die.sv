`timescale 1ns/1ps
// ============================================================================
// far_die.sv  Behavioural far end of the link, with scoreboard
// ============================================================================

module far_die
  import d2d_pkg::*;
#(
  parameter string NAME      = "far",
  parameter int    DIRECTION = 1
) (
  input  logic         in_fclk_a,
  input  logic         in_a_valid,
  input  logic [159:0] in_a_data,
  input  logic         in_fclk_b,
  input  logic         in_b_valid,
  input  logic [159:0] in_b_data,
  output logic         out_fclk_a,
  output logic         out_a_valid,
  output logic [159:0] out_a_data,
  output logic         out_fclk_b,
  output logic         out_b_valid,
  output logic [159:0] out_b_data
);

  // --------------------------------------------------------------------------
  // Settings, fixed before start()
  // --------------------------------------------------------------------------

  // Lag is a whole number of link cycles added to both directions of a
  // module. It stands for the up to 200 link cycles by which the two modules
  // may deliver flits apart.
  real             period_ns      = 1.0;
  real             core_period_ns = 0.941;
  real             phase_ns       = 0.0;
  real             skew_ns [2]    = '{0.0, 0.0};
  int              lag [2]        = '{0, 0};
  longint unsigned seed           = 1;

  // Extra delay of a module's forwarded clock, taken in its next low phase.
  // The module's flits then leave that much later for the rest of the run.
  real             stretch_ns [2] = '{0.0, 0.0};
  real             stretched_ns [2] = '{0.0, 0.0};

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  int  gen_percent           = 0;
  int  gen_limit             = -1;
  int  egress_percent        = 100;
  int  egress_stall          = 0;
  int  drain_extra           = 0;
  bit  strict                = 1;
  bit  faults_expected       = 0;
  bit  verbose               = 0;
  bit  enable [2]            = '{1, 1};
  bit  phy_reset [2]         = '{0, 0};
  bit  core_reset            = 0;
  bit  silent [2]            = '{0, 0};
  int  stale_echo_cycles [2] = '{0, 0};
  int  stale_echo_value      = 0;
  int  rx_init_faults [2]    = '{0, 0};

  typedef struct {
    int         module_index;
    logic [2:0] kind;
    int         fault;
  } fault_t;

  fault_t fault_queue [$];

  // Sends one DATA2 with a wrong data bit and a matching CRC, to show that
  // the scoreboard catches a corrupted store.
  bit     corrupt_next_data = 0;
  int     faults_applied    = 0;

  // Flits captured at these rising edges of a module's forwarded clock get
  // a CRC error at the pins, whatever the link state
  real    pin_crc_edges [2][$];
  int     pin_crc_applied   = 0;

  // hold of P and joined mask window, in core_clk cycles
  localparam int PEER_HOLD_CYCLES   = 256;
  localparam int MASK_IGNORE_CYCLES = 1024;

  // --------------------------------------------------------------------------
  // Scoreboard hooks
  // --------------------------------------------------------------------------

  store_queue   sb_accept;
  store_queue   sb_release;
  random_source rng;
  bit           started     = 0;
  int           next_serial = 0;

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  int       state;
  int       restart_number;
  int       peer_number;
  bit       peer_number_valid;
  real      peer_changed_ns;
  bit [1:0] far_mask;
  real      mask_ignore_until_ns [2];
  bit [1:0] rx_joined;
  bit       link_reset_pending;
  bit       restart_request;
  int       drain_timer;
  bit       peer_up_seen;

  // transmit
  store_t   staging [STAGING_SLOTS];
  int       written;
  int       cut;
  int       acknowledged;
  int       cut_flit;
  int       turn;
  int       tx_seq [2];
  int       tx_hold [2];
  bit       stop_sent [2];
  bit       repeat_next [2];
  logic [159:0] last_flit [2];
  logic [159:0] last_data3;
  bit       spurious [2] = '{0, 0};
  bit [1:0] slot_sent [STAGING_SLOTS];
  bit [1:0] sent_at_reset [int];

  // receive
  int       released;
  bit [4:0] arrived [TRACKER_ENTRIES];
  store_t   entry [TRACKER_ENTRIES];
  int       expected_seq [2];
  int       rx_hold [2];
  bit       peer_stopped [2];

  // counters, cleared by this end's core reset
  int crc_errors;
  int link_errors;
  int restarts;
  int rx_discards;
  int tx_discards;

  // totals over the run
  int total_restarts     = 0;
  int total_released     = 0;
  int total_accepted     = 0;
  int peer_errors        = 0;
  int held_inits         = 0;
  int ignored_masks      = 0;
  int flits_received [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // capture time of the last flit of each store, by serial
  real capture_ns [int];

  // time of each module's last join on the receive side
  real joined_ns [2] = '{-1.0, -1.0};

  typedef struct {
    logic         valid;
    logic [159:0] data;
    int           serial;
    real          due_ns;
  } wire_flit_t;

  function automatic wire_flit_t wire_flit(input logic valid, input logic [159:0] data, input int serial);
    wire_flit_t flit;
    flit.valid  = valid;
    flit.data   = data;
    flit.serial = serial;
    flit.due_ns = 0.0;
    return flit;
  endfunction

  wire_flit_t out_queue [2][$];
  wire_flit_t in_queue [2][$];

  logic far_clk = 0;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  initial begin
    out_fclk_a  = 0;
    out_fclk_b  = 0;
    out_a_valid = 0;
    out_b_valid = 0;
    out_a_data  = '0;
    out_b_data  = '0;
  end

  initial begin
    wait (started);
    #(phase_ns);
    forever begin
      far_clk = 1;
      #(period_ns / 2.0);
      far_clk = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    wait (started);
    #(phase_ns + skew_ns[0]);
    forever begin
      real extra;
      out_fclk_a = 1;
      #(period_ns / 2.0);
      out_fclk_a = 0;
      extra = stretch_ns[0];
      stretch_ns[0] = 0.0;
      stretched_ns[0] += extra;
      #(period_ns / 2.0 + extra);
    end
  end

  initial begin
    wait (started);
    #(phase_ns + skew_ns[1]);
    forever begin
      real extra;
      out_fclk_b = 1;
      #(period_ns / 2.0);
      out_fclk_b = 0;
      extra = stretch_ns[1];
      stretch_ns[1] = 0.0;
      stretched_ns[1] += extra;
      #(period_ns / 2.0 + extra);
    end
  end

  // Data changes on the falling edge of the forwarded clock, half a cycle
  // away from the capturing rising edge.
  always @(negedge out_fclk_a) begin
    wire_flit_t flit;
    flit = pin_fault(0, pop_out(0));
    out_a_valid <= flit.valid;
    out_a_data  <= flit.data;
  end

  always @(negedge out_fclk_b) begin
    wire_flit_t flit;
    flit = pin_fault(1, pop_out(1));
    out_b_valid <= flit.valid;
    out_b_data  <= flit.data;
  end

  // The far end's flits are sampled in the middle of their link cycle, and
  // handled once the module's lag has passed.
  always @(negedge in_fclk_a)
    if (started)
      capture(0, in_a_valid, in_a_data);

  always @(negedge in_fclk_b)
    if (started)
      capture(1, in_b_valid, in_b_data);

  function automatic void capture(input int module_index, input logic valid, input logic [159:0] data);
    wire_flit_t flit;
    if (core_reset || phy_reset[module_index])
      return;
    flit = wire_flit(valid, data, -1);
    flit.due_ns = $realtime + lag[module_index] * period_ns;
    in_queue[module_index].push_back(flit);
  endfunction

  always @(posedge far_clk)
    step();

  function automatic wire_flit_t pop_out(input int module_index);
    wire_flit_t flit;
    flit = wire_flit(0, '0, -1);
    if (out_queue[module_index].size() > 0)
      flit = out_queue[module_index].pop_front();
    if (flit.valid && flit.serial >= 0) begin
      real capture;
      capture = $realtime + period_ns / 2.0;
      if (!capture_ns.exists(flit.serial) || capture_ns[flit.serial] < capture)
        capture_ns[flit.serial] = capture;
    end
    return flit;
  endfunction

  function automatic wire_flit_t pin_fault(input int module_index, input wire_flit_t flit);
    real capture;
    capture = $realtime + period_ns / 2.0;
    foreach (pin_crc_edges[module_index][i])
      if (capture > pin_crc_edges[module_index][i] - 0.01 && capture < pin_crc_edges[module_index][i] + 0.01) begin
        if (flit.valid) begin
          flit.data[150] = ~flit.data[150];
          pin_crc_applied++;
        end
        pin_crc_edges[module_index].delete(i);
        break;
      end
    return flit;
  endfunction

  // --------------------------------------------------------------------------
  // Bench interface
  // --------------------------------------------------------------------------

  function automatic void start();
    rng = new(seed);
    clear_core();
    foreach (slot_sent[i])
      slot_sent[i] = 0;
    for (int m = 0; m < 2; m++)
      repeat (lag[m])
        out_queue[m].push_back(wire_flit(0, '0, -1));
    started = 1;
  endfunction

  function automatic void set_core_reset(input bit on);
    if (on) begin
      for (int i = acknowledged; i != written; i = (i + 1) & 255)
        sent_at_reset[store_serial(staging[i % STAGING_SLOTS])] = slot_sent[i % STAGING_SLOTS];
      core_reset = 1;
      clear_core();
      if (sb_accept != null)
        sb_accept.mark_all(0);
      if (sb_release != null)
        sb_release.mark_all(1);
    end else begin
      core_reset = 0;
      for (int m = 0; m < 2; m++) begin
        tx_hold[m] = rng.range(1, 10);
        rx_hold[m] = 2;
      end
    end
  endfunction

  function automatic void set_phy_reset(input int module_index, input bit on);
    phy_reset[module_index] = on;
    if (on) begin
      rx_joined[module_index] = 0;
      tx_seq[module_index]    = 0;
      stop_sent[module_index] = 0;
      repeat_next[module_index] = 0;
      peer_stopped[module_index] = 0;
      in_queue[module_index].delete();
      ignore_mask_bit(module_index);
    end else begin
      tx_hold[module_index] = rng.range(1, 10);
      rx_hold[module_index] = 2;
    end
  endfunction

  // One copy of the last DATA3 sent, on a module that has sent its STOP
  function automatic void spurious_data3(input int module_index);
    spurious[module_index] = 1;
  endfunction

  // Of the lost stores in serials[first:$], those with a flit sent on both
  // modules since the last UP entry, and those with any flit sent
  function automatic void sent_bounds(input int serials [$], input int first,
                                      output int both, output int any);
    both = 0;
    any = 0;
    for (int i = first; i < serials.size(); i++)
      if (sent_at_reset.exists(serials[i])) begin
        if (sent_at_reset[serials[i]] == 2'b11)
          both++;
        if (sent_at_reset[serials[i]] != 2'b00)
          any++;
      end
  endfunction

  function automatic void request_restart();
    restart_request = 1;
  endfunction

  function automatic void inject(input int module_index, input logic [2:0] kind, input int fault);
    fault_t entry;
    entry.module_index = module_index;
    entry.kind = kind;
    entry.fault = fault;
    fault_queue.push_back(entry);
  endfunction

  // Up with the expected modules joined in each direction
  function automatic bit link_up(input bit [1:0] rx_expected, input bit [1:0] tx_expected);
    return state == STATE_UP && peer_up_seen && rx_joined == rx_expected && far_mask == tx_expected;
  endfunction

  function automatic int outstanding();
    return (written - acknowledged) & 255;
  endfunction

  // Next rising edge of a forwarded output clock at or after a time
  function automatic real next_out_edge(input int module_index, input real after_ns);
    real first;
    real cycles;
    first = phase_ns + skew_ns[module_index] + stretched_ns[module_index];
    cycles = $ceil((after_ns - first) / period_ns);
    if (cycles < 0)
      cycles = 0;
    return first + cycles * period_ns;
  endfunction

  // --------------------------------------------------------------------------
  // One link cycle
  // --------------------------------------------------------------------------

  function automatic void step();
    for (int m = 0; m < 2; m++)
      while (in_queue[m].size() > 0 && in_queue[m][0].due_ns <= $realtime) begin
        wire_flit_t flit;
        flit = in_queue[m].pop_front();
        receive(m, flit.valid, flit.data);
      end

    if (restart_request) begin
      restart_request = 0;
      if (!core_reset && (state == STATE_HANDSHAKE || state == STATE_UP))
        restart("restart request");
    end

    if (!core_reset)
      release_step();

    if (!core_reset && state == STATE_DRAIN)
      drain_step();

    if (!core_reset && state == STATE_HANDSHAKE && rx_joined != 0 && far_mask != 0) begin
      state = STATE_UP;
      cut = acknowledged;
      cut_flit = 0;
      foreach (slot_sent[i])
        slot_sent[i] = 0;
    end

    if (!core_reset)
      generate_step();

    transmit_step();

    for (int m = 0; m < 2; m++)
      if (stale_echo_cycles[m] > 0)
        stale_echo_cycles[m]--;
  endfunction

  // --------------------------------------------------------------------------
  // Reset and restart
  // --------------------------------------------------------------------------

  function automatic void clear_core();
    state = STATE_FRESH;
    restart_number = 0;
    peer_number = 0;
    peer_number_valid = 0;
    peer_changed_ns = 0.0;
    far_mask = 0;
    rx_joined = 0;
    link_reset_pending = 0;
    restart_request = 0;
    drain_timer = 0;
    peer_up_seen = 0;
    written = 0;
    cut = 0;
    acknowledged = 0;
    cut_flit = 0;
    turn = 0;
    released = 0;
    crc_errors = 0;
    link_errors = 0;
    restarts = 0;
    rx_discards = 0;
    tx_discards = 0;
    for (int m = 0; m < 2; m++) begin
      tx_seq[m] = 0;
      tx_hold[m] = 0;
      stop_sent[m] = 0;
      repeat_next[m] = 0;
      mask_ignore_until_ns[m] = 0.0;
      expected_seq[m] = 0;
      rx_hold[m] = 0;
      peer_stopped[m] = 0;
      in_queue[m].delete();
    end
    foreach (arrived[i])
      arrived[i] = 0;
  endfunction

  function automatic void restart(input string why);
    if (verbose)
      $display("%0.3f ns: %s restarts (%s), restart number %0d", $realtime, NAME, why,
               restart_number >= 255 ? 1 : restart_number + 1);
    restarts++;
    total_restarts++;
    restart_number = restart_number >= 255 ? 1 : restart_number + 1;
    state = STATE_DRAIN;
    rx_joined = 0;
    far_mask = 0;
    peer_up_seen = 0;
    drain_timer = drain_extra > 0 ? rng.range(0, drain_extra) : 0;
  endfunction

  function automatic void link_error(input string why);
    link_errors++;
    restart(why);
  endfunction

  // A valid drop is expected from a far end in reset (strict off). Other
  // errors are expected only where that end injects them.
  function automatic void peer_error(input int module_index, input string why, input bit valid_drop = 0);
    peer_errors++;
    if (valid_drop ? strict : !faults_expected)
      fail($sformatf("%s module %s: %s", NAME, module_index == 0 ? "A" : "B", why));
  endfunction

  function automatic void drain_step();
    if (drain_timer > 0) begin
      drain_timer--;
      return;
    end
    if (arrived[released % TRACKER_ENTRIES] == 5'b11111)
      return;
    foreach (arrived[i])
      if (arrived[i] != 0) begin
        rx_discards++;
        arrived[i] = 0;
      end
    if (link_reset_pending)
      apply_link_reset();
    state = STATE_HANDSHAKE;
  endfunction

  function automatic void apply_link_reset();
    tx_discards += (written - acknowledged) & 255;
    if (sb_accept != null)
      sb_accept.mark_all(0);
    written = 0;
    cut = 0;
    acknowledged = 0;
    cut_flit = 0;
    released = 0;
    link_reset_pending = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------

  function automatic void receive(input int module_index, input bit valid, input logic [159:0] flit);
    logic [2:0]   kind;
    logic [127:0] payload;
    int           seq;
    bit           injected;

    injected = 0;
    if (core_reset || phy_reset[module_index])
      return;
    if (rx_hold[module_index] > 0) begin
      rx_hold[module_index]--;
      return;
    end

    if (!valid) begin
      if (rx_joined[module_index]) begin
        peer_error(module_index, "valid low on a joined module", 1);
        link_error("valid low");
      end
      return;
    end

    // injected corruption of the far end's INIT flits
    if (rx_init_faults[module_index] > 0 && flit_crc_ok(flit) && flit_kind(flit) == KIND_INIT) begin
      rx_init_faults[module_index]--;
      faults_applied++;
      flit[150] = ~flit[150];
      injected = 1;
    end

    if (!flit_crc_ok(flit)) begin
      crc_errors++;
      if (!injected)
        peer_error(module_index, $sformatf("CRC error on flit %h", flit));
      if (rx_joined[module_index])
        link_error("CRC error");
      return;
    end

    kind    = flit_kind(flit);
    payload = flit[127:0];
    seq     = int'(flit_seq(flit));
    flits_received[kind]++;

    // The sequence check covers INIT as well, so that a flit lost just before
    // an INIT is still a link error. The INIT then resynchronises the module.
    if (kind == KIND_INIT) begin
      if (rx_joined[module_index] && seq != expected_seq[module_index]) begin
        peer_error(module_index, $sformatf("INIT with sequence %0d, expected %0d",
                                           seq, expected_seq[module_index]));
        link_error("sequence");
      end
      peer_stopped[module_index] = 0;
      expected_seq[module_index] = (seq + 1) % 64;
      handshake(module_index, payload);
      return;
    end

    if (peer_stopped[module_index] && kind != KIND_STOP)
      peer_error(module_index, $sformatf("%s after STOP without INIT", kind_name(kind)));

    if (!rx_joined[module_index])
      return;

    if (seq != expected_seq[module_index]) begin
      peer_error(module_index, $sformatf("%s with sequence %0d, expected %0d",
                                         kind_name(kind), seq, expected_seq[module_index]));
      link_error("sequence");
      return;
    end
    expected_seq[module_index] = (seq + 1) % 64;

    case (kind)
      KIND_STOP: begin
        rx_joined[module_index] = 0;
        peer_stopped[module_index] = 1;
      end
      KIND_IDLE: begin
        offer_release(int'(payload[7:0]));
        set_far_mask(payload[9:8]);
        peer_up_seen = 1;
      end
      KIND_HEADER: begin
        offer_release(int'(payload[117:110]));
        set_far_mask(payload[119:118]);
        peer_up_seen = 1;
        bank_write(module_index, flit);
      end
      default:
        bank_write(module_index, flit);
    endcase
  endfunction

  function automatic void set_far_mask(input bit [1:0] mask);
    for (int m = 0; m < 2; m++)
      if ($realtime >= mask_ignore_until_ns[m])
        far_mask[m] = mask[m];
      else if (mask[m])
        ignored_masks++;
  endfunction

  // After a STOP or a PHY reset
  function automatic void ignore_mask_bit(input int module_index);
    far_mask[module_index] = 0;
    mask_ignore_until_ns[module_index] = $realtime + MASK_IGNORE_CYCLES * core_period_ns;
  endfunction

  function automatic void set_peer_number(input int number);
    if (!peer_number_valid || peer_number != number)
      peer_changed_ns = $realtime;
    peer_number = number;
    peer_number_valid = 1;
  endfunction

  function automatic void handshake(input int module_index, input logic [127:0] payload);
    int       number;
    int       echo;
    bit       echo_valid;
    int       count;
    bit [1:0] mask;

    count      = int'(payload[7:0]);
    echo_valid = payload[8];
    mask       = payload[10:9];
    number     = int'(payload[23:16]);
    echo       = int'(payload[31:24]);

    // A number that differs from a recently changed P may come from an INIT
    // that was written before the far end's latest change and arrived late.
    if (peer_number_valid && number != peer_number
        && $realtime - peer_changed_ns < PEER_HOLD_CYCLES * core_period_ns) begin
      held_inits++;
      return;
    end

    if (verbose)
      $display("%0.3f ns: %s INIT on module %s: number %0d echo %0d%s mask %b, state %s",
               $realtime, NAME, module_index == 0 ? "A" : "B", number, echo,
               echo_valid ? "" : " (not valid)", mask, state_name(state));

    if (number == 0 && peer_number_valid && peer_number != 0) begin
      set_peer_number(0);
      if (state != STATE_FRESH) begin
        link_reset_pending = 1;
        if (state == STATE_HANDSHAKE || state == STATE_UP)
          restart("far end reset");
      end
    end else if (number != peer_number
                 && (state == STATE_UP || (state == STATE_HANDSHAKE && rx_joined != 0))) begin
      restart("new far restart number");
      set_peer_number(number);
    end else begin
      set_peer_number(number);
    end
    // An INIT from a far end in FRESH never joins a module, so its move to
    // restart number 1 cannot restart this end under rule 2.
    if (echo_valid && echo == restart_number && number == peer_number) begin
      if ((state == STATE_HANDSHAKE || state == STATE_UP) && number != 0) begin
        if (!rx_joined[module_index])
          joined_ns[module_index] = $realtime;
        rx_joined[module_index] = 1;
        offer_release(count);
        set_far_mask(mask);
      end else if (state == STATE_FRESH) begin
        state = STATE_HANDSHAKE;
        restart_number = 1;
      end
    end
  endfunction

  function automatic void offer_release(input int count);
    if (((count - acknowledged) & 255) <= ((cut - acknowledged) & 255))
      acknowledged = count;
  endfunction

  function automatic void bank_write(input int module_index, input logic [159:0] flit);
    int tag;
    int index;
    logic [127:0] payload;
    tag     = int'(flit_tag(flit));
    index   = int'(flit_kind(flit)) - 3;
    payload = flit[127:0];
    if (((tag - released) & 127) >= STAGING_SLOTS)
      peer_error(module_index, $sformatf("%s tag %0d outside the window at release count %0d",
                                         kind_name(flit_kind(flit)), tag, released));
    if (arrived[tag][index])
      peer_error(module_index, $sformatf("%s tag %0d arrived twice",
                                         kind_name(flit_kind(flit)), tag));
    arrived[tag][index] = 1;
    if (index == 0) begin
      entry[tag].addr = payload[45:0];
      entry[tag].mask = payload[109:46];
    end else begin
      entry[tag].data[128 * (index - 1) +: 128] = payload;
    end
  endfunction

  function automatic void release_step();
    int     head;
    store_t store;
    if (state != STATE_UP && state != STATE_DRAIN)
      return;
    if (egress_stall > 0) begin
      egress_stall--;
      return;
    end
    if (egress_percent < 100 && !rng.chance(egress_percent))
      return;
    head = released % TRACKER_ENTRIES;
    if (arrived[head] != 5'b11111)
      return;
    store = entry[head];
    arrived[head] = 0;
    if (sb_release != null && !sb_release.take(store))
      fail($sformatf("%s egress: %s", NAME, sb_release.error));
    released = (released + 1) & 255;
    total_released++;
  endfunction

  // --------------------------------------------------------------------------
  // Ingress and transmit
  // --------------------------------------------------------------------------

  function automatic void generate_step();
    store_t store;
    if (gen_limit == 0 || link_reset_pending || outstanding() >= STAGING_SLOTS)
      return;
    if (gen_percent < 100 && !rng.chance(gen_percent))
      return;
    store = rng.make_store(next_serial, DIRECTION);
    next_serial++;
    staging[written % STAGING_SLOTS] = store;
    slot_sent[written % STAGING_SLOTS] = 0;
    written = (written + 1) & 255;
    total_accepted++;
    if (gen_limit > 0)
      gen_limit--;
    if (sb_accept != null)
      sb_accept.push(store);
  endfunction

  function automatic bit usable(input int module_index);
    return enable[module_index] && !phy_reset[module_index] && !core_reset
           && far_mask[module_index] && tx_hold[module_index] == 0
           && !repeat_next[module_index];
  endfunction

  function automatic wire_flit_t build(input int module_index, input logic [2:0] kind,
                                       input int tag, input logic [127:0] payload,
                                       input int serial);
    wire_flit_t flit;
    flit.valid  = 1;
    flit.data   = make_flit(kind, tag[6:0], tx_seq[module_index][5:0], payload);
    flit.serial = serial;
    tx_seq[module_index] = (tx_seq[module_index] + 1) % 64;
    return flit;
  endfunction

  function automatic wire_flit_t stream_flit(input int module_index);
    store_t       store;
    logic [127:0] payload;
    logic [2:0]   kind;
    wire_flit_t   flit;
    store = staging[cut % STAGING_SLOTS];
    payload = '0;
    if (cut_flit == 0) begin
      kind = KIND_HEADER;
      payload[45:0]    = store.addr;
      payload[109:46]  = store.mask;
      payload[117:110] = released[7:0];
      payload[119:118] = rx_joined;
    end else begin
      kind = 3'(KIND_HEADER + cut_flit);
      payload = store.data[128 * (cut_flit - 1) +: 128];
    end
    if (kind == KIND_DATA2 && corrupt_next_data) begin
      corrupt_next_data = 0;
      payload[77] = ~payload[77];
    end
    flit = build(module_index, kind, cut % TRACKER_ENTRIES, payload, store_serial(store));
    slot_sent[cut % STAGING_SLOTS][module_index] = 1;
    if (kind == KIND_DATA3)
      last_data3 = flit.data;
    if (cut_flit == 4) begin
      cut_flit = 0;
      cut = (cut + 1) & 255;
    end else begin
      cut_flit++;
    end
    return flit;
  endfunction

  function automatic wire_flit_t control_flit(input int module_index, input logic [2:0] kind);
    logic [127:0] payload;
    payload = '0;
    if (kind == KIND_IDLE) begin
      payload[7:0] = released[7:0];
      payload[9:8] = rx_joined;
    end else begin
      payload[7:0]   = released[7:0];
      payload[8]     = state == STATE_DRAIN ? 1'b0 : peer_number_valid;
      payload[10:9]  = rx_joined;
      payload[23:16] = restart_number[7:0];
      payload[31:24] = state == STATE_DRAIN ? 8'd0 : peer_number[7:0];
      if (stale_echo_cycles[module_index] > 0) begin
        payload[8]     = 1'b1;
        payload[31:24] = stale_echo_value[7:0];
      end
    end
    return build(module_index, kind, 0, payload, -1);
  endfunction

  function automatic void transmit_step();
    int order [2];
    order[0] = turn;
    order[1] = 1 - turn;
    for (int i = 0; i < 2; i++) begin
      int         m;
      wire_flit_t flit;
      m = order[i];
      flit = wire_flit(0, '0, -1);
      if (core_reset || phy_reset[m]) begin
        tx_seq[m] = 0;
      end else if (repeat_next[m]) begin
        repeat_next[m] = 0;
        flit = wire_flit(1, last_flit[m], -1);
      end else if (!enable[m]) begin
        if (!stop_sent[m]) begin
          flit = control_flit(m, KIND_STOP);
          stop_sent[m] = 1;
          ignore_mask_bit(m);
        end else if (spurious[m]) begin
          spurious[m] = 0;
          flit = wire_flit(1, last_data3, -1);
          faults_applied++;
        end
      end else if (tx_hold[m] > 0) begin
        tx_hold[m]--;
      end else begin
        stop_sent[m] = 0;
        if (state == STATE_UP && usable(m) && cut != written) begin
          flit = stream_flit(m);
          turn = usable(1 - m) ? 1 - m : m;
        end else if (state == STATE_UP && usable(m)) begin
          flit = control_flit(m, KIND_IDLE);
        end else begin
          flit = control_flit(m, KIND_INIT);
        end
      end
      if (flit.valid)
        apply_fault(m, flit);
      if (silent[m])
        flit.valid = 0;
      out_queue[m].push_back(flit);
    end
  endfunction

  function automatic void apply_fault(input int module_index, inout wire_flit_t flit);
    logic [2:0] kind;
    kind = flit_kind(flit.data);
    foreach (fault_queue[i]) begin
      if (fault_queue[i].module_index == module_index && fault_queue[i].kind == kind) begin
        case (fault_queue[i].fault)
          FAULT_CRC:
            flit.data[150] = ~flit.data[150];
          FAULT_VALID:
            flit.valid = 0;
          FAULT_GAP: begin
            tx_seq[module_index] = (tx_seq[module_index] + 1) % 64;
            flit.data = make_flit(kind, flit_tag(flit.data), flit_seq(flit.data) + 6'd1, flit.data[127:0]);
          end
          default: begin
            repeat_next[module_index] = 1;
            last_flit[module_index] = flit.data;
          end
        endcase
        faults_applied++;
        fault_queue.delete(i);
        return;
      end
    end
  endfunction

endmodule
