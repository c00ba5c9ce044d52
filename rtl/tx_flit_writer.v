// ============================================================================
// tx_flit_writer.v
// Flit assembly, fillers and slot count for one module
// ============================================================================

module tx_flit_writer #(
  parameter TX_FIFO_DEPTH = 12
) (
  input              clk,
  input              rst_n,
  input              mod_down,
  input              enable,
  input      [3:0]   tx_free,

  // Cutter
  input              select,
  input              cutter_wants,
  input              in_flight,
  input              store_valid,
  input      [2:0]   store_group,
  input      [6:0]   store_tag,
  input      [621:0] bank_data,
  output             slot_free,
  output             sendable,

  // Link state for fillers and headers
  input              link_up,
  input              far_joined,
  input      [1:0]   rx_joined,
  input      [7:0]   release_count,
  input      [7:0]   restart_number,
  input      [7:0]   far_number,
  input              echo_valid,
  output reg         stop_written,

  // Transmit FIFO write
  output reg         tx_wr,
  output reg [159:0] tx_flit
);

  localparam [2:0] KIND_IDLE   = 3'd0;
  localparam [2:0] KIND_INIT   = 3'd1;
  localparam [2:0] KIND_STOP   = 3'd2;
  localparam [2:0] KIND_HEADER = 3'd3;

  localparam [1:0] SILENT   = 2'd0;
  localparam [1:0] RUN      = 2'd1;
  localparam [1:0] STOPPING = 2'd2;

  reg [1:0] mode;
  reg       init_done;
  reg [5:0] seq_count;
  reg [3:0] pending_count;

  wire running  = (mode == RUN);
  wire stopping = (mode == STOPPING);

  // --------------------------------------------------------------------------
  // Slot count
  // --------------------------------------------------------------------------

  // A selected or decided flit stays in the pending count until tx_free has
  // taken in its write. Free slots are tx_free less the pending count, tested
  // by compares rather than the difference to keep tx_free shallow.
  wire [3:0] pending_two   = pending_count + 4'd2;
  wire [3:0] pending_three = pending_count + 4'd3;

  assign slot_free = (tx_free > pending_count);
  assign sendable  = running & enable & init_done & !mod_down;

  wire room_two   = (tx_free >= pending_two);
  wire room_three = (tx_free >= pending_three);

  // --------------------------------------------------------------------------
  // Filler policy
  // --------------------------------------------------------------------------

  // A filler goes into every slot that the cutter does not take, so that the
  // launch side never finds the FIFO empty. While the cutter has stores for
  // this module, one slot is left to it, because strict alternation may hold
  // its next flit for a cycle.
  //
  // A stopping module goes on writing fillers until its last store flits have
  // left the staging read, because an empty slot there reaches the pins as a
  // valid low before the STOP (the FIFO runs only a flit or two deep).
  wire stop_due    = stopping & !in_flight;
  wire filling     = running | (stopping & in_flight);
  wire fill_ready  = filling & !mod_down & !store_valid;
  wire write_store = store_valid & !mod_down;
  wire write_stop  = stop_due & !mod_down & !store_valid & slot_free;
  wire write_early = write_store | write_stop;

  // Both outcomes of select are formed first and select only picks one,
  // because it arrives late from the cutter. A selection takes one more slot.
  wire fill_idle = fill_ready & (cutter_wants ? room_two : slot_free);
  wire fill_busy = fill_ready & (cutter_wants ? room_three : room_two);

  wire write_filler = select ? fill_busy : fill_idle;
  wire write_any    = select ? (write_early | fill_busy) : (write_early | fill_idle);

  wire [3:0] pending_kept = pending_count - {3'd0, tx_wr};
  wire [3:0] pending_idle = pending_kept + {3'd0, fill_idle | write_stop};
  wire [3:0] pending_busy = pending_kept + {3'd0, fill_busy | write_stop} + 4'd1;
  wire [3:0] pending_next = select ? pending_busy : pending_idle;

  wire       idle_allowed = link_up & far_joined & init_done;
  wire [2:0] filler_kind  = stop_due ? KIND_STOP : (idle_allowed ? KIND_IDLE : KIND_INIT);

  // --------------------------------------------------------------------------
  // Flit assembly
  // --------------------------------------------------------------------------

  reg [127:0] bank_payload;

  always @* begin
    case (store_group)
      3'd1:    bank_payload = bank_data[127:0];
      3'd2:    bank_payload = bank_data[255:128];
      3'd3:    bank_payload = bank_data[383:256];
      3'd4:    bank_payload = bank_data[511:384];
      default: bank_payload = {8'd0, rx_joined, release_count, bank_data[621:512]};
    endcase
  end

  reg [127:0] filler_payload;

  always @* begin
    case (filler_kind)
      KIND_INIT: filler_payload = {96'd0, far_number, restart_number, 5'd0, rx_joined, echo_valid, release_count};
      KIND_IDLE: filler_payload = {118'd0, rx_joined, release_count};
      default:   filler_payload = 128'd0;
    endcase
  end

  wire [2:0]   kind    = store_valid ? store_group + KIND_HEADER : filler_kind;
  wire [6:0]   tag     = store_valid ? store_tag : 7'd0;
  wire [127:0] payload = store_valid ? bank_payload : filler_payload;
  wire [143:0] body    = {seq_count, tag, kind, payload};
  wire [15:0]  crc;

  flit_crc u_crc (
    .data (body),
    .crc  (crc)
  );

  always @(posedge clk) begin
    if (write_any) begin
      tx_flit <= {crc, body};
    end
  end

  // --------------------------------------------------------------------------
  // Module state, sequence number and pending count
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= SILENT;
      init_done     <= 1'b0;
      seq_count     <= 6'd0;
      pending_count <= 4'd0;
      tx_wr         <= 1'b0;
      stop_written  <= 1'b0;
    end else if (mod_down) begin
      mode          <= SILENT;
      init_done     <= 1'b0;
      seq_count     <= 6'd0;
      pending_count <= 4'd0;
      tx_wr         <= 1'b0;
      stop_written  <= 1'b0;
    end else begin
      tx_wr         <= write_any;
      stop_written  <= write_stop;
      pending_count <= pending_next;
      if (write_any) begin
        seq_count <= seq_count + 6'd1;
      end
      if (write_filler && filler_kind == KIND_INIT) begin
        init_done <= 1'b1;
      end
      case (mode)
        SILENT:  if (enable) mode <= RUN;
        RUN:     if (!enable) mode <= STOPPING;
        default: if (write_stop) mode <= SILENT;
      endcase
      if (write_stop) begin
        init_done <= 1'b0;
      end

      // Two flits must never land on one free slot
      assert (pending_count <= tx_free);
      assert (tx_free <= TX_FIFO_DEPTH);
      assert (!(select && !sendable));
      assert (!(store_valid && mode == SILENT));

      // No free slot left empty before the STOP
      assert (!(stopping && slot_free && !write_any));
    end
  end

endmodule
