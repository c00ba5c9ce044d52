// ============================================================================
// d2d_port_tb.v
// Unit bench for d2d_port: streams, markers, resets
// ============================================================================

`timescale 1ps/1ps

module d2d_port_tb;

  localparam QUEUE = 1024;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  reg core_clk   = 1'b0;
  reg rx_fclk    = 1'b0;
  reg tx_clk     = 1'b0;
  reg core_rst_n = 1'b0;
  reg phy_rst_n  = 1'b0;

  always begin
    #470;
    core_clk = 1'b1;
    #471;
    core_clk = 1'b0;
  end

  initial begin
    #137;
    forever begin
      #500;
      rx_fclk = ~rx_fclk;
    end
  end

  initial begin
    #611;
    forever begin
      #500;
      tx_clk = ~tx_clk;
    end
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

  reg          rx_valid = 1'b0;
  reg  [159:0] rx_data  = 160'd0;
  reg          tx_wr    = 1'b0;
  reg  [159:0] tx_flit  = 160'd0;

  wire         tx_fclk;
  wire         tx_valid;
  wire [159:0] tx_data;
  wire         mod_down;
  wire         rx_valid_out;
  wire         rx_gap_out;
  wire [159:0] rx_flit_out;
  wire [3:0]   tx_free;

  d2d_port #(
    .TX_FIFO_DEPTH (12),
    .RX_FIFO_DEPTH (8)
  ) dut (
    .rx_fclk         (rx_fclk),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .tx_clk          (tx_clk),
    .tx_fclk         (tx_fclk),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .phy_rst_n       (phy_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (1'b0),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .mod_down        (mod_down),
    .rx_valid_out    (rx_valid_out),
    .rx_gap_out      (rx_gap_out),
    .rx_flit_out     (rx_flit_out),
    .tx_wr           (tx_wr),
    .tx_flit         (tx_flit),
    .tx_free         (tx_free)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  integer errors        = 0;
  integer seed          = 7;
  integer rx_percent    = 100;
  reg     tx_enabled    = 1'b0;
  reg     rx_checking   = 1'b0;
  reg     tx_checking   = 1'b0;
  reg     rx_resync     = 1'b0;
  reg     tx_resync     = 1'b0;

  // Receive: every entry the core must see, in order ({marker, sequence})
  reg  [32:0] rx_expected [0:QUEUE-1];
  integer     rx_head       = 0;
  integer     rx_tail       = 0;
  reg  [31:0] rx_sequence   = 32'd0;
  reg         rx_sent_valid = 1'b0;
  integer     rx_flits_seen = 0;
  integer     rx_gaps_seen  = 0;

  // Transmit: sequence numbers written and launched. Nothing is written
  // while the module is down, so the first flit launched after a reset is
  // the first one written after it.
  reg  [31:0] tx_sequence    = 32'd0;
  reg  [31:0] tx_next_launch = 32'd0;
  integer     tx_flits_seen  = 0;
  reg         tx_seen_valid  = 1'b0;

  function [159:0] flit_of;
    input [31:0] sequence_number;
    begin
      flit_of = {5{sequence_number}};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Far-die transmitter on rx pins
  // --------------------------------------------------------------------------

  // Driven at the falling edge, so the capture edge sees settled data
  always @(negedge rx_fclk) begin
    rx_valid = ({$random(seed)} % 100) < rx_percent;
    rx_data  = rx_valid ? flit_of(rx_sequence) : {5{32'hdead_0000 | rx_sequence[15:0]}};
    if (rx_valid) begin
      rx_expected[rx_tail % QUEUE] = {1'b0, rx_sequence};
      rx_tail                      = rx_tail + 1;
      rx_sequence                  = rx_sequence + 1;
    end else if (rx_sent_valid) begin
      rx_expected[rx_tail % QUEUE] = {1'b1, 32'd0};
      rx_tail                      = rx_tail + 1;
    end
    rx_sent_valid = rx_valid;
  end

  // --------------------------------------------------------------------------
  // Core-side receive checker
  // --------------------------------------------------------------------------

  // After a reset, the first flit delivered must be one of the first three
  // sent after the reset ended, and from then on the stream is checked entry
  // by entry.
  integer rx_resync_head;

  always @(posedge core_clk) begin
    #1;
    if (rx_valid_out && !rx_checking && rx_resync) begin
      rx_resync_head = rx_head;
      while ((rx_head != rx_tail) && (rx_expected[rx_head % QUEUE] != {1'b0, rx_flit_out[31:0]})) begin
        rx_head = rx_head + 1;
      end
      if ((rx_head == rx_tail) || (rx_head - rx_resync_head > 3)) begin
        $display("ERROR rx: first flit %h after reset was not sent after it at %0t", rx_flit_out[31:0], $time);
        errors = errors + 1;
      end
      rx_resync   = 1'b0;
      rx_checking = 1'b1;
    end
    if (rx_valid_out && rx_checking) begin
      if (rx_head == rx_tail) begin
        $display("ERROR rx: unexpected entry at %0t", $time);
        errors = errors + 1;
      end else if (rx_gap_out != rx_expected[rx_head % QUEUE][32]) begin
        $display("ERROR rx: marker %b, expected %b at %0t", rx_gap_out, rx_expected[rx_head % QUEUE][32], $time);
        errors = errors + 1;
      end else if (!rx_gap_out && (rx_flit_out != flit_of(rx_expected[rx_head % QUEUE][31:0]))) begin
        $display("ERROR rx: flit %h, expected sequence %0d at %0t", rx_flit_out[31:0], rx_expected[rx_head % QUEUE][31:0], $time);
        errors = errors + 1;
      end
      if (rx_gap_out) begin
        rx_gaps_seen = rx_gaps_seen + 1;
      end else begin
        rx_flits_seen = rx_flits_seen + 1;
      end
      rx_head = rx_head + 1;
    end
    if (mod_down && rx_valid_out) begin
      $display("ERROR rx: rx_valid_out while mod_down at %0t", $time);
      errors = errors + 1;
    end
    if (mod_down && (tx_free != 4'd0)) begin
      $display("ERROR tx: tx_free %0d while mod_down at %0t", tx_free, $time);
      errors = errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Core-side transmit source
  // --------------------------------------------------------------------------

  // One flit per cycle while tx_free allows
  always @(negedge core_clk) begin
    tx_wr = tx_enabled && (tx_free != 4'd0) && core_rst_n_sync;
    if (tx_wr) begin
      tx_flit     = flit_of(tx_sequence);
      tx_sequence = tx_sequence + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Transmit pin checker
  // --------------------------------------------------------------------------

  // Valid falls by the third rising tx_clk edge after a reset asserts
  integer tx_reset_edges = 0;

  always @(posedge tx_clk) begin
    #1;
    if (!phy_rst_n || !core_rst_n) begin
      tx_reset_edges = tx_reset_edges + 1;
    end else begin
      tx_reset_edges = 0;
    end
    if (tx_reset_edges >= 3 && tx_valid) begin
      $display("ERROR tx: tx_valid %0d tx_clk edges into a reset at %0t", tx_reset_edges, $time);
      errors = errors + 1;
    end
    if (tx_valid && tx_resync) begin
      tx_resync   = 1'b0;
      tx_checking = 1'b1;
    end
    if (tx_valid && tx_checking) begin
      if (tx_data != flit_of(tx_next_launch)) begin
        $display("ERROR tx: launched %h, expected sequence %0d at %0t", tx_data[31:0], tx_next_launch, $time);
        errors = errors + 1;
      end
      tx_next_launch = tx_next_launch + 1;
      tx_flits_seen  = tx_flits_seen + 1;
    end
    if (tx_checking && tx_seen_valid && !tx_valid) begin
      $display("ERROR tx: valid gap in a sustained stream at %0t", $time);
      errors = errors + 1;
    end
    tx_seen_valid = tx_valid;
  end

  // The forwarded clock follows tx_clk
  always @(tx_clk) begin
    #1;
    if (tx_fclk !== tx_clk) begin
      $display("ERROR tx: tx_fclk %b while tx_clk %b at %0t", tx_fclk, tx_clk, $time);
      errors = errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Reset helpers
  // --------------------------------------------------------------------------

  reg     mod_down_seen;
  integer cycles;

  // PHY reset of 20 ns at an arbitrary phase. mod_down must follow within
  // three core cycles each way.
  task phy_reset;
    input integer offset_ps;
    begin
      #(offset_ps);
      rx_checking = 1'b0;
      tx_checking = 1'b0;
      phy_rst_n   = 1'b0;
      mod_down_seen = 1'b0;
      for (cycles = 0; cycles < 3; cycles = cycles + 1) begin
        @(posedge core_clk);
        #1;
        mod_down_seen = mod_down_seen | mod_down;
      end
      if (!mod_down_seen) begin
        $display("ERROR: mod_down late after PHY reset at %0t", $time);
        errors = errors + 1;
      end
      #(20000);
      rx_head        = rx_tail;
      tx_next_launch = tx_sequence;
      phy_rst_n      = 1'b1;
      rx_resync = 1'b1;
      tx_resync = 1'b1;
      for (cycles = 0; cycles < 3; cycles = cycles + 1) begin
        @(posedge core_clk);
      end
      #1;
      if (mod_down) begin
        $display("ERROR: mod_down still high after PHY reset at %0t", $time);
        errors = errors + 1;
      end
    end
  endtask

  task core_reset;
    input integer offset_ps;
    begin
      #(offset_ps);
      rx_checking = 1'b0;
      tx_checking = 1'b0;
      core_rst_n  = 1'b0;
      #(20000);
      rx_head        = rx_tail;
      tx_next_launch = tx_sequence;
      core_rst_n     = 1'b1;
      rx_resync  = 1'b1;
      tx_resync  = 1'b1;
      #(10000);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer round;
  integer rx_flits_before;
  integer tx_flits_before;

  initial begin
    #(20000);
    rx_head    = rx_tail;
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
    rx_resync  = 1'b1;
    tx_resync  = 1'b1;
    tx_enabled = 1'b1;

    // Full rate both ways. The core writes whenever tx_free allows, so the
    // transmit pins must show no gap once started, here and after resets.
    #(200000);
    rx_flits_before = rx_flits_seen;
    tx_flits_before = tx_flits_seen;
    #(2000000);
    if ((rx_flits_seen - rx_flits_before < 1990) || (tx_flits_seen - tx_flits_before < 1990)) begin
      $display("ERROR: rate %0d rx, %0d tx flits in 2000 link cycles", rx_flits_seen - rx_flits_before, tx_flits_seen - tx_flits_before);
      errors = errors + 1;
    end

    // Random valid gaps: one marker per fall of valid
    rx_percent = 70;
    #(3000000);
    rx_percent = 100;
    #(100000);
    if (rx_gaps_seen < 100) begin
      $display("ERROR: only %0d markers seen", rx_gaps_seen);
      errors = errors + 1;
    end

    // PHY resets and core resets at assorted phases, in full traffic
    for (round = 0; round < 12; round = round + 1) begin
      phy_reset({$random(seed)} % 1000);
      #(300000);
      if (!rx_checking || !tx_checking) begin
        $display("ERROR: traffic did not resume after PHY reset %0d", round);
        errors = errors + 1;
      end
    end
    for (round = 0; round < 6; round = round + 1) begin
      core_reset({$random(seed)} % 1000);
      #(300000);
      if (!rx_checking || !tx_checking) begin
        $display("ERROR: traffic did not resume after core reset %0d", round);
        errors = errors + 1;
      end
    end

    if ((rx_flits_seen < 5000) || (tx_flits_seen < 5000)) begin
      $display("ERROR: too little traffic, %0d rx and %0d tx flits", rx_flits_seen, tx_flits_seen);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS d2d_port_tb (%0d rx flits, %0d markers, %0d tx flits)", rx_flits_seen, rx_gaps_seen, tx_flits_seen);
    end else begin
      $display("FAIL d2d_port_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100 * 1000 * 1000);
    $display("FAIL d2d_port_tb: watchdog");
    $finish;
  end

endmodule
