// ============================================================================
// rx_release.v    Bank read pipeline, mesh egress and release count
// ============================================================================

module rx_release (
  input                core_clk,
  input                core_rst_n_sync,
  input                commit,
  // verilator lint_off UNUSEDSIGNAL
  // Header bits [127:110] hold the far end's release count and joined mask,
  // which link control takes from the flit itself.
  input      [127:0]   read_header,
  // verilator lint_on UNUSEDSIGNAL
  input      [511:0]   read_data,
  input                rx_clear,
  input                rx_zero,
  output               egress_room,
  output               egress_empty,
  output reg [7:0]     release_count,
  output               mesh_out_valid,
  input                mesh_out_ready,
  output     [45:0]    mesh_out_addr,
  output     [63:0]    mesh_out_mask,
  output     [511:0]   mesh_out_data
);

  // --------------------------------------------------------------------------
  // Bank read pipeline
  // --------------------------------------------------------------------------

  // The banks sample the read address at the end of the commit cycle and the
  // wrapper output register is loaded one edge later, so the store is on
  // read_header and read_data in the second cycle after the commit.
  reg read_issued;
  reg read_landed;

  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      read_issued <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_issued <= commit;
      read_landed <= read_issued;
    end
  end

  wire [621:0] read_store = {read_data, read_header[109:0]};

  // --------------------------------------------------------------------------
  // Egress and skid registers
  // --------------------------------------------------------------------------

  reg          egress_valid;
  reg  [621:0] egress_store;
  reg          skid_valid;
  reg  [621:0] skid_store;

  // A store lands only while the skid register is empty, because at most two
  // stores are pending and a full skid register means both are held.
  wire take        = egress_valid & mesh_out_ready;
  wire egress_free = ~egress_valid | mesh_out_ready;
  wire from_skid   = egress_free & skid_valid;
  wire from_read   = egress_free & read_landed;
  wire egress_hold = ~(from_skid | from_read);

  // The skid register takes every landing store, whether the egress takes
  // it too or not, so its data load does not wait for mesh_out_ready, which
  // arrives late from the mesh and would fan out to all 622 bits. Only
  // skid_valid says whether the copy is held.
  wire skid_load   = read_landed;

  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      egress_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (egress_free) begin
      egress_valid <= skid_valid | read_landed;
      skid_valid   <= 1'b0;
    end else begin
      skid_valid   <= skid_valid | read_landed;
    end
  end

  // The selects are one-hot and the next state is written as their AND-OR,
  // so each bit maps to a single AO222 or AO22 cell ahead of a plain flop.
  always @(posedge core_clk) begin
    egress_store <= ({622{from_skid}} & skid_store) | ({622{from_read}} & read_store) | ({622{egress_hold}} & egress_store);
    skid_store   <= ({622{skid_load}} & read_store) | ({622{~skid_load}} & skid_store);
  end

  assign mesh_out_valid = egress_valid;
  assign mesh_out_addr  = egress_store[45:0];
  assign mesh_out_mask  = egress_store[109:46];
  assign mesh_out_data  = egress_store[621:110];

  // --------------------------------------------------------------------------
  // Committed stores not yet taken
  // --------------------------------------------------------------------------

  // Stores from commit to mesh transfer are counted, and a commit is allowed
  // only while fewer than two are held, because the read pipeline cannot
  // stall once the banks are read. mesh_out_ready reaches the commit decision
  // only through this register.
  reg [1:0] pending;

  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      pending <= 2'd0;
    end else begin
      if (commit && !take) begin
        pending <= pending + 2'd1;
      end else if (take && !commit) begin
        pending <= pending - 2'd1;
      end

      // holding register accounting
      assert (pending != 2'd3);
      assert (!commit || egress_room);
      assert ({1'b0, pending} == {2'b00, read_issued} + {2'b00, read_landed} + {2'b00, egress_valid} + {2'b00, skid_valid});
      assert (!(read_landed && skid_valid));

      // a clear only once the egress is empty
      assert (!rx_clear || egress_empty);
    end
  end

  assign egress_room  = ~pending[1];
  assign egress_empty = pending == 2'd0;

  // --------------------------------------------------------------------------
  // Release count
  // --------------------------------------------------------------------------

  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      release_count <= 8'd0;
    end else if (rx_clear && rx_zero) begin
      release_count <= 8'd0;
    end else if (take) begin
      release_count <= release_count + 8'd1;
    end
  end

endmodule
