// ============================================================================
// tx_cutter.v
// Flit selection, module assignment and staging reads
// ============================================================================

module tx_cutter #(
  parameter TX_FIFO_DEPTH = 12
) (
  input              clk,
  input              rst_n,

  // Link control
  input              cut_enable,
  input              entering_up,
  input              link_zero,
  input      [7:0]   ack_count,
  input      [7:0]   write_count,
  output reg [7:0]   cut_count,
  input              link_up,
  input      [1:0]   far_joined,
  input      [1:0]   rx_joined,
  input      [7:0]   release_count,
  input      [7:0]   restart_number,
  input      [7:0]   far_number,
  input              echo_valid,
  output     [1:0]   stop_written,

  // Module state
  input      [1:0]   cfg_tx_enable,
  input      [1:0]   mod_down,

  // Staging reads by bank group
  output reg [4:0]   stage_rd_en,
  output reg [29:0]  stage_rd_addr,
  // Bank 9 bits 63:46 hold no field
  /* verilator lint_off UNUSEDSIGNAL */
  input      [639:0] stage_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Transmit FIFOs
  input      [3:0]   tx_free_a,
  output             tx_wr_a,
  output     [159:0] tx_flit_a,
  input      [3:0]   tx_free_b,
  output             tx_wr_b,
  output     [159:0] tx_flit_b
);

  reg [2:0] cut_beat;
  reg       turn_b;

  wire [1:0] slot_free;
  wire [1:0] sendable;

  // --------------------------------------------------------------------------
  // Flit selection
  // --------------------------------------------------------------------------

  wire [1:0] usable      = sendable & far_joined & {2{cut_enable}};
  wire       both_usable = &usable;
  wire [7:0] cut_next    = cut_count + 8'd1;
  wire       store_ready = (cut_count != write_count);
  wire       next_ready  = (cut_beat != 3'd4) | (cut_next != write_count);

  // Module of the first flit of this cycle and of the flit after it
  wire first_b  = both_usable ? turn_b : usable[1];
  wire second_b = !first_b;

  wire first_slot  = first_b ? slot_free[1] : slot_free[0];
  wire second_slot = second_b ? slot_free[1] : slot_free[0];

  // With both modules usable the stream alternates strictly
  wire take_first  = (|usable) & store_ready & first_slot;
  wire take_second = take_first & both_usable & next_ready & second_slot;

  wire [2:0] second_beat  = (cut_beat == 3'd4) ? 3'd0 : cut_beat + 3'd1;
  wire [6:0] second_store = (cut_beat == 3'd4) ? cut_next[6:0] : cut_count[6:0];

  wire [1:0] select = {(take_first & first_b) | (take_second & second_b),
                       (take_first & !first_b) | (take_second & !second_b)};

  wire [2:0] beat_a  = first_b ? second_beat : cut_beat;
  wire [2:0] beat_b  = first_b ? cut_beat : second_beat;
  wire [6:0] store_a = first_b ? second_store : cut_count[6:0];
  wire [6:0] store_b = first_b ? cut_count[6:0] : second_store;

  wire [4:0] group_a = select[0] ? (5'd1 << beat_a) : 5'd0;
  wire [4:0] group_b = select[1] ? (5'd1 << beat_b) : 5'd0;

  // The cutter has stores for a module, whether or not it is its turn
  wire [1:0] cutter_wants = usable & {2{store_ready}};

  // --------------------------------------------------------------------------
  // Cut position
  // --------------------------------------------------------------------------

  reg [2:0] beat_after;
  reg       store_done;

  always @* begin
    beat_after = cut_beat;
    store_done = 1'b0;
    if (take_second) begin
      store_done = (cut_beat >= 3'd3);
      case (cut_beat)
        3'd3:    beat_after = 3'd0;
        3'd4:    beat_after = 3'd1;
        default: beat_after = cut_beat + 3'd2;
      endcase
    end else if (take_first) begin
      store_done = (cut_beat == 3'd4);
      beat_after = second_beat;
    end
  end

  // A restart abandons a partly cut store, and UP starts again from A
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_count <= 8'd0;
      cut_beat  <= 3'd0;
      turn_b    <= 1'b0;
    end else if (link_zero) begin
      cut_count <= 8'd0;
      cut_beat  <= 3'd0;
      turn_b    <= 1'b0;
    end else if (entering_up) begin
      cut_count <= ack_count;
      cut_beat  <= 3'd0;
    end else begin
      cut_beat <= beat_after;
      if (store_done) begin
        cut_count <= cut_next;
      end
      if (both_usable) begin
        turn_b <= turn_b ^ (take_first & !take_second);
      end else if (take_first) begin
        turn_b <= !first_b;
      end
      assert ((write_count - cut_count) <= 8'd64);
    end
  end

  // --------------------------------------------------------------------------
  // Staging reads
  // --------------------------------------------------------------------------

  integer group;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_rd_en <= 5'd0;
    end else begin
      stage_rd_en <= group_a | group_b;
      assert ((group_a & group_b) == 5'd0);
    end
  end

  always @(posedge clk) begin
    for (group = 0; group < 5; group = group + 1) begin
      if (group_a[group]) begin
        stage_rd_addr[6*group +: 6] <= store_a[5:0];
      end else if (group_b[group]) begin
        stage_rd_addr[6*group +: 6] <= store_b[5:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flit pipeline, selection to assembly
  // --------------------------------------------------------------------------

  // Two cycles of staging read latency separate selection from assembly
  reg [1:0] read_valid;
  reg [1:0] wait_valid;
  reg [1:0] data_valid;
  reg [2:0] read_group_a;
  reg [2:0] read_group_b;
  reg [6:0] read_tag_a;
  reg [6:0] read_tag_b;
  reg [2:0] wait_group_a;
  reg [2:0] wait_group_b;
  reg [6:0] wait_tag_a;
  reg [6:0] wait_tag_b;
  reg [2:0] data_group_a;
  reg [2:0] data_group_b;
  reg [6:0] data_tag_a;
  reg [6:0] data_tag_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
      wait_valid <= 2'b00;
      data_valid <= 2'b00;
    end else begin
      read_valid <= select;
      wait_valid <= read_valid;
      data_valid <= wait_valid;
    end
  end

  always @(posedge clk) begin
    read_group_a <= beat_a;
    read_group_b <= beat_b;
    read_tag_a   <= store_a;
    read_tag_b   <= store_b;
    wait_group_a <= read_group_a;
    wait_group_b <= read_group_b;
    wait_tag_a   <= read_tag_a;
    wait_tag_b   <= read_tag_b;
    data_group_a <= wait_group_a;
    data_group_b <= wait_group_b;
    data_tag_a   <= wait_tag_a;
    data_tag_b   <= wait_tag_b;
  end

  // --------------------------------------------------------------------------
  // Flit writers
  // --------------------------------------------------------------------------

  tx_flit_writer #(
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
  ) u_writer_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .mod_down       (mod_down[0]),
    .enable         (cfg_tx_enable[0]),
    .tx_free        (tx_free_a),
    .select         (select[0]),
    .cutter_wants   (cutter_wants[0]),
    .in_flight      (read_valid[0] | wait_valid[0]),
    .store_valid    (data_valid[0]),
    .store_group    (data_group_a),
    .store_tag      (data_tag_a),
    .bank_data      (stage_rd_data[621:0]),
    .slot_free      (slot_free[0]),
    .sendable       (sendable[0]),
    .link_up        (link_up),
    .far_joined     (far_joined[0]),
    .rx_joined      (rx_joined),
    .release_count  (release_count),
    .restart_number (restart_number),
    .far_number     (far_number),
    .echo_valid     (echo_valid),
    .stop_written   (stop_written[0]),
    .tx_wr          (tx_wr_a),
    .tx_flit        (tx_flit_a)
  );

  tx_flit_writer #(
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
  ) u_writer_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .mod_down       (mod_down[1]),
    .enable         (cfg_tx_enable[1]),
    .tx_free        (tx_free_b),
    .select         (select[1]),
    .cutter_wants   (cutter_wants[1]),
    .in_flight      (read_valid[1] | wait_valid[1]),
    .store_valid    (data_valid[1]),
    .store_group    (data_group_b),
    .store_tag      (data_tag_b),
    .bank_data      (stage_rd_data[621:0]),
    .slot_free      (slot_free[1]),
    .sendable       (sendable[1]),
    .link_up        (link_up),
    .far_joined     (far_joined[1]),
    .rx_joined      (rx_joined),
    .release_count  (release_count),
    .restart_number (restart_number),
    .far_number     (far_number),
    .echo_valid     (echo_valid),
    .stop_written   (stop_written[1]),
    .tx_wr          (tx_wr_b),
    .tx_flit        (tx_flit_b)
  );

endmodule
