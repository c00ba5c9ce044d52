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
  // Egress holding registers
  // --------------------------------------------------------------------------

  // The two holding registers are used in turn. A landing store is written
  // into the entry that the write select names and the mesh is offered the
  // entry that the read select names, so mesh_out_ready, which arrives late
  // from the mesh, moves only the read select and the valid bits and never
  // reaches the load of the 622 data bits.
  reg  [1:0]   entry_valid;
  reg  [621:0] entry0_store;
  reg  [621:0] entry1_store;
  reg          write_select;
  reg          read_select;
  reg          egress_valid;

  wire       take             = egress_valid & mesh_out_ready;
  wire [1:0] landed           = {read_landed & write_select, read_landed & ~write_select};
  wire [1:0] taken            = {take & read_select, take & ~read_select};
  wire [1:0] entry_valid_next = (entry_valid & ~taken) | landed;
  wire       read_select_next = read_select ^ take;

  // mesh_out_valid is a register of its own, loaded with the valid bit of
  // the entry that the read select will name.
  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      entry_valid  <= 2'b00;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      egress_valid <= 1'b0;
    end else begin
      entry_valid  <= entry_valid_next;
      write_select <= write_select ^ read_landed;
      read_select  <= read_select_next;
      egress_valid <= entry_valid_next[read_select_next];
    end
  end

  always @(posedge core_clk) begin
    if (landed[0]) begin
      entry0_store <= read_store;
    end
    if (landed[1]) begin
      entry1_store <= read_store;
    end
  end

  wire [621:0] egress_store = read_select ? entry1_store : entry0_store;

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
      assert ({1'b0, pending} == {2'b00, read_issued} + {2'b00, read_landed} + {2'b00, entry_valid[0]} + {2'b00, entry_valid[1]});
      assert (!(read_landed && entry_valid[write_select]));
      assert (egress_valid == entry_valid[read_select]);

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
