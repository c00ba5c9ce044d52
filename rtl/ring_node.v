// ============================================================================
// ring_node.v
// Register ring node with its core_clk crossings
// ============================================================================

module ring_node (
  input         ring_clk,
  input         ring_rst_n,
  input         scan_mode,
  input  [3:0]  ring_node_id,
  input         ring_in_valid,
  input  [15:0] ring_in_data,
  output        ring_out_valid,
  output [15:0] ring_out_data,

  input         core_clk,
  input         core_rst_n_sync,
  output [1:0]  cfg_tx_enable,
  output        cfg_restart,
  input  [1:0]  status_state,
  input  [1:0]  status_rx_joined,
  input  [1:0]  status_tx_joined,
  input  [1:0]  status_mod_down,
  input  [7:0]  status_restart_number,
  input  [15:0] count_crc,
  input  [15:0] count_link_err,
  input  [15:0] count_restarts,
  input  [15:0] count_rx_discard,
  input  [15:0] count_tx_discard
);

  localparam [5:0]  ADDR_ID          = 6'h00;
  localparam [5:0]  ADDR_CONTROL     = 6'h01;
  localparam [5:0]  ADDR_RESTART     = 6'h02;
  localparam [5:0]  ADDR_STATUS      = 6'h03;
  localparam [5:0]  ADDR_CRC_ERRORS  = 6'h04;
  localparam [5:0]  ADDR_LINK_ERRORS = 6'h05;
  localparam [5:0]  ADDR_RESTARTS    = 6'h06;
  localparam [5:0]  ADDR_RX_DISCARDS = 6'h07;
  localparam [5:0]  ADDR_TX_DISCARDS = 6'h08;

  localparam [15:0] ID_VALUE         = 16'h0D2D;

  // --------------------------------------------------------------------------
  // Ring reset
  // --------------------------------------------------------------------------

  wire ring_rst_n_sync;

  reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // A valid word is a command unless the word before it was one
  reg        in_valid;
  reg        in_command;
  reg [15:0] in_data;

  always @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      in_valid   <= 1'b0;
      in_command <= 1'b0;
    end else begin
      in_valid   <= ring_in_valid;
      in_command <= ring_in_valid & ~in_command;
    end
  end

  always @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  // A command is answered only when its data word is on the ring input in the
  // same cycle. A lone command is malformed and passes unchanged.
  wire request;

  assign request = in_command
                 & ring_in_valid
                 & ~in_data[15]
                 & (in_data[13:10] == ring_node_id);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // out_answer marks an answered command in the output register. The input
  // register then holds its data word, and out_data still holds the
  // command's op and address.
  reg        out_valid;
  reg        out_answer;
  reg [15:0] out_data;
  reg [15:0] access_value;

  wire [5:0] access_address;
  wire       access_write;

  assign access_address = out_data[9:4];
  assign access_write   = out_answer & out_data[14];

  always @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      out_valid  <= 1'b0;
      out_answer <= 1'b0;
    end else begin
      out_valid  <= in_valid;
      out_answer <= request;
    end
  end

  // Op 0 becomes 2 and op 1 becomes 3. Node id, address and reserved bits
  // are kept.
  always @(posedge ring_clk) begin
    if (request) begin
      out_data <= {1'b1, in_data[14:0]};
    end else if (out_answer) begin
      out_data <= access_value;
    end else begin
      out_data <= in_data;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data  = out_data;

  // --------------------------------------------------------------------------
  // CONTROL
  // --------------------------------------------------------------------------

  // Kept inverted, so that the reset value 0 reads 0x0003. The core copy has
  // no reset: a core reset does not clear CONTROL, so the copy must not
  // read another value while the core side is in reset or just after it.
  reg  [1:0] control_tx_disable;
  wire [1:0] tx_disable_core;

  always @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      control_tx_disable <= 2'b00;
    end else if (access_write && (access_address == ADDR_CONTROL)) begin
      control_tx_disable <= ~in_data[1:0];
    end
  end

  sync_2ff #(
    .WIDTH (2)
  ) u_control_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (control_tx_disable),
    .q     (tx_disable_core)
  );

  assign cfg_tx_enable = ~tx_disable_core;

  // --------------------------------------------------------------------------
  // RESTART handshake
  // --------------------------------------------------------------------------

  // restart_pending is the value read back. It covers the request, the
  // acknowledge and the cycle in which the acknowledge falls, so a new
  // request is taken only from idle.
  reg  restart_request;
  reg  restart_pending;
  reg  restart_taken;
  wire restart_core;
  wire restart_ack_ring;
  wire restart_accept;
  wire restart_request_next;
  wire restart_pending_next;

  // Ring side
  assign restart_accept       = access_write
                              & (access_address == ADDR_RESTART)
                              & in_data[0]
                              & ~restart_pending;
  assign restart_request_next = restart_accept | (restart_request & ~restart_ack_ring);
  assign restart_pending_next = restart_request_next | restart_ack_ring;

  always @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      restart_request <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      restart_request <= restart_request_next;
      restart_pending <= restart_pending_next;
    end
  end

  // Core side, one pulse per rising request. The copy and its edge detector
  // have no core reset, so a request that is in flight across a core reset
  // gives one pulse, not a second one after the release.
  sync_2ff u_restart_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (restart_request),
    .q     (restart_core)
  );

  always @(posedge core_clk) begin
    restart_taken <= restart_core;
  end

  assign cfg_restart = restart_core & ~restart_taken;

  sync_2ff u_restart_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n_sync),
    .d     (restart_core),
    .q     (restart_ack_ring)
  );

  // --------------------------------------------------------------------------
  // Status snapshot loop
  // --------------------------------------------------------------------------

  // A four-phase request and acknowledge. The ring side has no reset and
  // follows the request from any start state, so a ring reset neither stalls
  // the loop nor ages the shadow, and a STATUS read right after a ring reset
  // is still fresh.
  reg  [95:0] snapshot_hold;
  reg         snapshot_run;
  reg         snapshot_loaded;
  reg         snapshot_request;
  wire        snapshot_ack_core;
  wire        snapshot_capture;

  reg  [95:0] snapshot_shadow;
  reg         snapshot_seen;
  wire        snapshot_request_ring;
  wire        snapshot_load;

  // Core side: load the hold while the loop is idle, and raise the request
  // one cycle later. A core reset can assert within the setup window of a
  // load and tear it, and it clears snapshot_loaded before the request
  // rises, so a torn hold is never copied. The reset also freezes the hold
  // and only lowers the request, which copies nothing, and the acknowledge's
  // synchronizer has no reset, so the hold never changes while the ring side
  // may still copy it.
  assign snapshot_capture = snapshot_run & ~snapshot_request & ~snapshot_ack_core & ~snapshot_loaded;

  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      snapshot_run     <= 1'b0;
      snapshot_loaded  <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      snapshot_run <= 1'b1;
      if (snapshot_capture) begin
        snapshot_loaded <= 1'b1;
      end else begin
        snapshot_loaded <= 1'b0;
      end
      if (snapshot_loaded) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ack_core) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (snapshot_capture) begin
      snapshot_hold <= {count_tx_discard,
                        count_rx_discard,
                        count_restarts,
                        count_link_err,
                        count_crc,
                        status_restart_number,
                        status_mod_down,
                        status_tx_joined,
                        status_rx_joined,
                        status_state};
    end
  end

  // Ring side: copy on a rising request, acknowledge with snapshot_seen
  sync_2ff u_snapshot_request_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_ring)
  );

  always @(posedge ring_clk) begin
    snapshot_seen <= snapshot_request_ring;
  end

  assign snapshot_load = snapshot_request_ring & ~snapshot_seen;

  always @(posedge ring_clk) begin
    if (snapshot_load) begin
      snapshot_shadow <= snapshot_hold;
    end
  end

  sync_2ff u_snapshot_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (snapshot_seen),
    .q     (snapshot_ack_core)
  );

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  // Value carried by a response's data word: the register after the write
  always @(*) begin
    case (access_address)
      ADDR_ID          : access_value = ID_VALUE;
      ADDR_CONTROL     : access_value = access_write ? {14'd0, in_data[1:0]} : {14'd0, ~control_tx_disable};
      ADDR_RESTART     : access_value = {15'd0, restart_pending_next};
      ADDR_STATUS      : access_value = snapshot_shadow[15:0];
      ADDR_CRC_ERRORS  : access_value = snapshot_shadow[31:16];
      ADDR_LINK_ERRORS : access_value = snapshot_shadow[47:32];
      ADDR_RESTARTS    : access_value = snapshot_shadow[63:48];
      ADDR_RX_DISCARDS : access_value = snapshot_shadow[79:64];
      ADDR_TX_DISCARDS : access_value = snapshot_shadow[95:80];
      default          : access_value = 16'h0000;
    endcase
  end

endmodule
