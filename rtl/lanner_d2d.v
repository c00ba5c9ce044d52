// ============================================================================
// lanner_d2d.v
// Die-to-die store bridge, top level
// ============================================================================

module lanner_d2d #(
  parameter TX_FIFO_DEPTH = 12,
  parameter RX_FIFO_DEPTH = 8
) (
  input          core_clk,
  input          core_rst_n,

  // Mesh ingress
  input          mesh_in_valid,
  output         mesh_in_ready,
  input  [45:0]  mesh_in_addr,
  input  [63:0]  mesh_in_mask,
  input  [511:0] mesh_in_data,

  // Mesh egress
  output         mesh_out_valid,
  input          mesh_out_ready,
  output [45:0]  mesh_out_addr,
  output [63:0]  mesh_out_mask,
  output [511:0] mesh_out_data,

  // PHY module A
  input          rx_fclk_a,
  input          rx_a_valid,
  input  [159:0] rx_a_data,
  output         tx_fclk_a,
  output         tx_a_valid,
  output [159:0] tx_a_data,

  // PHY module B
  input          rx_fclk_b,
  input          rx_b_valid,
  input  [159:0] rx_b_data,
  output         tx_fclk_b,
  output         tx_b_valid,
  output [159:0] tx_b_data,

  // PHY clock and resets
  input          tx_clk,
  input          phy_a_rst_n,
  input          phy_b_rst_n,

  // Configuration ring
  input          ring_clk,
  input          ring_rst_n,
  input  [3:0]   ring_node_id,
  input          ring_in_valid,
  input  [15:0]  ring_in_data,
  output         ring_out_valid,
  output [15:0]  ring_out_data,

  // Scan, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input          scan_en,
  input  [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input          scan_mode,
  output [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  wire core_rst_n_sync;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // PHY modules
  // --------------------------------------------------------------------------

  wire [1:0]   mod_down;
  wire         rx_valid_a;
  wire         rx_gap_a;
  wire [159:0] rx_flit_a;
  wire         rx_valid_b;
  wire         rx_gap_b;
  wire [159:0] rx_flit_b;
  wire         tx_wr_a;
  wire [159:0] tx_flit_a;
  wire [3:0]   tx_free_a;
  wire         tx_wr_b;
  wire [159:0] tx_flit_b;
  wire [3:0]   tx_free_b;

  d2d_port #(
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH),
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_port_a (
    .rx_fclk         (rx_fclk_a),
    .rx_valid        (rx_a_valid),
    .rx_data         (rx_a_data),
    .tx_clk          (tx_clk),
    .tx_fclk         (tx_fclk_a),
    .tx_valid        (tx_a_valid),
    .tx_data         (tx_a_data),
    .phy_rst_n       (phy_a_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .mod_down        (mod_down[0]),
    .rx_valid_out    (rx_valid_a),
    .rx_gap_out      (rx_gap_a),
    .rx_flit_out     (rx_flit_a),
    .tx_wr           (tx_wr_a),
    .tx_flit         (tx_flit_a),
    .tx_free         (tx_free_a)
  );

  d2d_port #(
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH),
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_port_b (
    .rx_fclk         (rx_fclk_b),
    .rx_valid        (rx_b_valid),
    .rx_data         (rx_b_data),
    .tx_clk          (tx_clk),
    .tx_fclk         (tx_fclk_b),
    .tx_valid        (tx_b_valid),
    .tx_data         (tx_b_data),
    .phy_rst_n       (phy_b_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .mod_down        (mod_down[1]),
    .rx_valid_out    (rx_valid_b),
    .rx_gap_out      (rx_gap_b),
    .rx_flit_out     (rx_flit_b),
    .tx_wr           (tx_wr_b),
    .tx_flit         (tx_flit_b),
    .tx_free         (tx_free_b)
  );

  // --------------------------------------------------------------------------
  // Receive decode
  // --------------------------------------------------------------------------

  wire         decode_valid_a;
  wire         decode_gap_a;
  wire         decode_crc_ok_a;
  wire         decode_seq_ok_a;
  wire [2:0]   decode_kind_a;
  wire [6:0]   decode_tag_a;
  wire [127:0] decode_payload_a;
  wire         decode_valid_b;
  wire         decode_gap_b;
  wire         decode_crc_ok_b;
  wire         decode_seq_ok_b;
  wire [2:0]   decode_kind_b;
  wire [6:0]   decode_tag_b;
  wire [127:0] decode_payload_b;

  rx_decode u_decode_a (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .mod_down     (mod_down[0]),
    .in_valid     (rx_valid_a),
    .in_gap       (rx_gap_a),
    .in_flit      (rx_flit_a),
    .flit_valid   (decode_valid_a),
    .flit_gap     (decode_gap_a),
    .flit_crc_ok  (decode_crc_ok_a),
    .flit_seq_ok  (decode_seq_ok_a),
    .flit_kind    (decode_kind_a),
    .flit_tag     (decode_tag_a),
    .flit_payload (decode_payload_a)
  );

  rx_decode u_decode_b (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .mod_down     (mod_down[1]),
    .in_valid     (rx_valid_b),
    .in_gap       (rx_gap_b),
    .in_flit      (rx_flit_b),
    .flit_valid   (decode_valid_b),
    .flit_gap     (decode_gap_b),
    .flit_crc_ok  (decode_crc_ok_b),
    .flit_seq_ok  (decode_seq_ok_b),
    .flit_kind    (decode_kind_b),
    .flit_tag     (decode_tag_b),
    .flit_payload (decode_payload_b)
  );

  // --------------------------------------------------------------------------
  // Link control
  // --------------------------------------------------------------------------

  wire         store_valid_a;
  wire [2:0]   store_group_a;
  wire [6:0]   store_tag_a;
  wire [127:0] store_payload_a;
  wire         store_valid_b;
  wire [2:0]   store_group_b;
  wire [6:0]   store_tag_b;
  wire [127:0] store_payload_b;
  wire         rx_drain;
  wire         rx_clear;
  wire         rx_zero;
  wire         rx_idle;
  wire         rx_clear_done;
  wire         rx_discard;
  wire [7:0]   release_count;

  wire         cut_enable;
  wire         entering_up;
  wire         link_zero;
  wire         link_reset_pending;
  wire [7:0]   ack_count;
  wire [7:0]   cut_count;
  wire [7:0]   write_count;
  wire         ingress_quiet;
  wire [1:0]   stop_written;
  wire [1:0]   rx_joined;
  wire [1:0]   far_joined;
  wire         link_up;
  wire [7:0]   restart_number;
  wire [7:0]   far_number;
  wire         echo_valid;

  wire [1:0]   cfg_tx_enable;
  wire         cfg_restart;
  wire [1:0]   status_state;
  wire [15:0]  count_crc;
  wire [15:0]  count_link_err;
  wire [15:0]  count_restarts;
  wire [15:0]  count_rx_discard;
  wire [15:0]  count_tx_discard;

  link_ctrl u_link (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .a_valid            (decode_valid_a),
    .a_gap              (decode_gap_a),
    .a_crc_ok           (decode_crc_ok_a),
    .a_seq_ok           (decode_seq_ok_a),
    .a_kind             (decode_kind_a),
    .a_tag              (decode_tag_a),
    .a_payload          (decode_payload_a),
    .b_valid            (decode_valid_b),
    .b_gap              (decode_gap_b),
    .b_crc_ok           (decode_crc_ok_b),
    .b_seq_ok           (decode_seq_ok_b),
    .b_kind             (decode_kind_b),
    .b_tag              (decode_tag_b),
    .b_payload          (decode_payload_b),
    .mod_down           (mod_down),
    .store_valid_a      (store_valid_a),
    .store_group_a      (store_group_a),
    .store_tag_a        (store_tag_a),
    .store_payload_a    (store_payload_a),
    .store_valid_b      (store_valid_b),
    .store_group_b      (store_group_b),
    .store_tag_b        (store_tag_b),
    .store_payload_b    (store_payload_b),
    .rx_drain           (rx_drain),
    .rx_clear           (rx_clear),
    .rx_zero            (rx_zero),
    .rx_idle            (rx_idle),
    .rx_clear_done      (rx_clear_done),
    .rx_discard         (rx_discard),
    .cut_enable         (cut_enable),
    .entering_up        (entering_up),
    .link_zero          (link_zero),
    .link_reset_pending (link_reset_pending),
    .ack_count          (ack_count),
    .cut_count          (cut_count),
    .write_count        (write_count),
    .ingress_quiet      (ingress_quiet),
    .stop_written       (stop_written),
    .rx_joined          (rx_joined),
    .far_joined         (far_joined),
    .link_up            (link_up),
    .restart_number     (restart_number),
    .far_number         (far_number),
    .echo_valid         (echo_valid),
    .cfg_restart        (cfg_restart),
    .status_state       (status_state),
    .count_crc          (count_crc),
    .count_link_err     (count_link_err),
    .count_restarts     (count_restarts),
    .count_rx_discard   (count_rx_discard),
    .count_tx_discard   (count_tx_discard)
  );

  // --------------------------------------------------------------------------
  // Receive datapath
  // --------------------------------------------------------------------------

  wire [4:0]   bank_write_valid;
  wire [34:0]  bank_write_tag;
  wire [639:0] bank_write_data;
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
    .write_valid     (bank_write_valid),
    .write_tag       (bank_write_tag),
    .write_data      (bank_write_data),
    .steer_empty     (steer_empty)
  );

  rx_banks u_banks (
    .core_clk    (core_clk),
    .write_valid (bank_write_valid),
    .write_tag   (bank_write_tag),
    .write_data  (bank_write_data),
    .read_valid  (commit),
    .read_tag    (head_tag),
    .read_header (read_header),
    .read_data   (read_data)
  );

  rx_tracker u_tracker (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .write_valid     (bank_write_valid),
    .write_tag       (bank_write_tag),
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
  // Transmit datapath
  // --------------------------------------------------------------------------

  wire         stage_wr_en;
  wire [5:0]   stage_wr_addr;
  wire [639:0] stage_wr_data;
  wire [4:0]   stage_rd_en;
  wire [29:0]  stage_rd_addr;
  wire [639:0] stage_rd_data;

  tx_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .mesh_in_valid      (mesh_in_valid),
    .mesh_in_ready      (mesh_in_ready),
    .mesh_in_addr       (mesh_in_addr),
    .mesh_in_mask       (mesh_in_mask),
    .mesh_in_data       (mesh_in_data),
    .stage_wr_en        (stage_wr_en),
    .stage_wr_addr      (stage_wr_addr),
    .stage_wr_data      (stage_wr_data),
    .ack_count          (ack_count),
    .link_reset_pending (link_reset_pending),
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
    .cfg_tx_enable  (cfg_tx_enable),
    .mod_down       (mod_down),
    .stage_rd_en    (stage_rd_en),
    .stage_rd_addr  (stage_rd_addr),
    .stage_rd_data  (stage_rd_data),
    .tx_free_a      (tx_free_a),
    .tx_wr_a        (tx_wr_a),
    .tx_flit_a      (tx_flit_a),
    .tx_free_b      (tx_free_b),
    .tx_wr_b        (tx_wr_b),
    .tx_flit_b      (tx_flit_b)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  ring_node u_ring (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .scan_mode             (scan_mode),
    .ring_node_id          (ring_node_id),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .core_clk              (core_clk),
    .core_rst_n_sync       (core_rst_n_sync),
    .cfg_tx_enable         (cfg_tx_enable),
    .cfg_restart           (cfg_restart),
    .status_state          (status_state),
    .status_rx_joined      (rx_joined),
    .status_tx_joined      (far_joined),
    .status_mod_down       (mod_down),
    .status_restart_number (restart_number),
    .count_crc             (count_crc),
    .count_link_err        (count_link_err),
    .count_restarts        (count_restarts),
    .count_rx_discard      (count_rx_discard),
    .count_tx_discard      (count_tx_discard)
  );

endmodule
