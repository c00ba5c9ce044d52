// ============================================================================
// d2d_port.v
// One PHY module: capture, launch and crossing FIFOs
// ============================================================================

module d2d_port #(
  parameter TX_FIFO_DEPTH = 12,
  parameter RX_FIFO_DEPTH = 8
) (
  input          rx_fclk,
  input          rx_valid,
  input  [159:0] rx_data,
  input          tx_clk,
  output         tx_fclk,
  output         tx_valid,
  output [159:0] tx_data,
  input          phy_rst_n,
  input          core_rst_n,
  input          scan_mode,

  input          core_clk,
  input          core_rst_n_sync,
  output         mod_down,
  output         rx_valid_out,
  output         rx_gap_out,
  output [159:0] rx_flit_out,
  input          tx_wr,
  input  [159:0] tx_flit,
  output [3:0]   tx_free
);

  localparam integer TX_DEPTH_VALUE = TX_FIFO_DEPTH;
  localparam [3:0]   TX_CAPACITY    = TX_DEPTH_VALUE[3:0];

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire module_rst_n;
  wire rx_rst_n;
  wire tx_rst_n;
  wire phy_running;

  assign module_rst_n = core_rst_n & phy_rst_n;

  reset_sync u_rx_rst (
    .clk       (rx_fclk),
    .rst_n_in  (module_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_rst_n)
  );

  // The transmit domain's reset asserts at a tx_clk edge, and every register
  // that the launch register reads is cleared synchronously, so that no pin
  // or launch register input changes between edges (review R29)
  reset_sync #(
    .ASSERT_SYNC (1)
  ) u_tx_rst (
    .clk       (tx_clk),
    .rst_n_in  (module_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_rst_n)
  );

  // Module reset into core_clk as a level, both edges through two flops. A
  // core reset then clears the transmit FIFO's write side at a core_clk
  // edge, two edges after the assertion, as a PHY reset does, so that the
  // write pointer's zero reaches tx_clk only after tx_rst_n has cleared the
  // read side.
  sync_2ff u_phy_rst_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (module_rst_n),
    .q     (phy_running)
  );

  assign mod_down = ~phy_running;

  // --------------------------------------------------------------------------
  // Receive capture (rx_fclk)
  // --------------------------------------------------------------------------

  reg         rx_capture_valid;
  reg         rx_capture_valid_last;
  reg [159:0] rx_capture_data;

  always @(posedge rx_fclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_capture_valid      <= 1'b0;
      rx_capture_valid_last <= 1'b0;
    end else begin
      rx_capture_valid      <= rx_valid;
      rx_capture_valid_last <= rx_capture_valid;
    end
  end

  always @(posedge rx_fclk) begin
    rx_capture_data <= rx_data;
  end

  // --------------------------------------------------------------------------
  // Receive FIFO (rx_fclk to core_clk)
  // --------------------------------------------------------------------------

  // Entry bit 160 marks a valid-low entry, written once when the captured
  // valid falls. Its flit bits carry whatever was captured.
  wire         rx_write;
  wire [160:0] rx_entry;
  wire [160:0] rx_fifo_data;
  wire [3:0]   rx_fifo_level;
  wire         rx_pop;

  assign rx_write = rx_capture_valid | rx_capture_valid_last;
  assign rx_entry = {~rx_capture_valid, rx_capture_data};

  // wr_level is left open: a full FIFO drops the entry by itself, and the
  // receive side has no other use for it.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH            (161),
    .DEPTH            (RX_FIFO_DEPTH),
    .READ_EXTRA_STAGE (1)
  ) u_rx_fifo (
    .wr_clk   (rx_fclk),
    .wr_rst_n (rx_rst_n),
    .wr_clear (1'b0),
    .wr_en    (rx_write),
    .wr_data  (rx_entry),
    .wr_level (),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n_sync),
    .rd_clear (mod_down),
    .rd_en    (1'b1),
    .rd_data  (rx_fifo_data),
    .rd_level (rx_fifo_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // FIFO output register (core_clk)
  // --------------------------------------------------------------------------

  reg         rx_out_valid;
  reg         rx_out_gap;
  reg [159:0] rx_out_flit;

  assign rx_pop = (rx_fifo_level != 4'd0) & ~mod_down;

  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      rx_out_valid <= 1'b0;
    end else begin
      rx_out_valid <= rx_pop;
    end
  end

  always @(posedge core_clk) begin
    if (rx_pop) begin
      rx_out_gap  <= rx_fifo_data[160];
      rx_out_flit <= rx_fifo_data[159:0];
    end
  end

  // rx_valid_out is masked by mod_down as well. A PHY reset can reach the
  // write pointer synchronizer up to two cycles before mod_down rises. The
  // extra FIFO stage covers one of them and this mask the other.
  assign rx_valid_out = rx_out_valid & ~mod_down;
  assign rx_gap_out   = rx_out_gap;
  assign rx_flit_out  = rx_out_flit;

  // --------------------------------------------------------------------------
  // Transmit FIFO (core_clk to tx_clk)
  // --------------------------------------------------------------------------

  wire [3:0]   tx_fifo_level;
  wire [3:0]   tx_visible;
  wire [159:0] tx_fifo_data;
  wire         tx_read;

  // Both sides of the transmit FIFO are cleared at their clock edges: the
  // write side by mod_down, the read side by tx_rst_n. Its read pointer
  // synchronizer has no reset and can show the old write position for two
  // edges after the assertion, while the read position is already zero.
  cdc_fifo #(
    .WIDTH      (160),
    .DEPTH      (TX_FIFO_DEPTH),
    .SYNC_RESET (1)
  ) u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (1'b1),
    .wr_clear (mod_down),
    .wr_en    (tx_wr),
    .wr_data  (tx_flit),
    .wr_level (tx_fifo_level),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_clear (1'b0),
    .rd_en    (tx_read),
    .rd_data  (tx_fifo_data),
    .rd_level (tx_visible)
  );

  assign tx_free = mod_down ? 4'd0 : TX_CAPACITY - tx_fifo_level;

  // --------------------------------------------------------------------------
  // Launch register (tx_clk)
  // --------------------------------------------------------------------------

  // The first read waits for two visible entries, which absorbs the phase of
  // the pointer synchronizer. After that every visible entry is read. A STOP
  // ends the stream, so the first read after it waits for two entries again.
  // While tx_rst_n is low, tx_read can still be high from the write pointer
  // synchronizer, so the launch valid is gated by tx_rst_n and the launch
  // data may take a stale word with valid low.
  localparam [2:0] KIND_STOP = 3'd2;

  reg         tx_started;
  reg         tx_launch_valid;
  reg [159:0] tx_launch_data;
  wire        tx_read_more;

  assign tx_read      = tx_started ? (tx_visible != 4'd0) : (tx_visible >= 4'd2);
  assign tx_read_more = tx_fifo_data[130:128] != KIND_STOP;

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_started <= 1'b0;
    end else begin
      tx_started <= tx_read ? tx_read_more : tx_started;
    end
  end

  always @(posedge tx_clk) begin
    tx_launch_valid <= tx_read & tx_rst_n;
    if (tx_read) begin
      tx_launch_data <= tx_fifo_data;
    end
  end

  assign tx_valid = tx_launch_valid;
  assign tx_data  = tx_launch_data;

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------

  clock_delay u_fclk_delay (
    .clk_in  (tx_clk),
    .clk_out (tx_fclk)
  );

endmodule
