// ============================================================================
// rx_steer.v    Receive flit steering into bank groups
// ============================================================================

module rx_steer (
  input                core_clk,
  input                core_rst_n_sync,
  input                store_valid_a,
  input      [2:0]     store_group_a,
  input      [6:0]     store_tag_a,
  input      [127:0]   store_payload_a,
  input                store_valid_b,
  input      [2:0]     store_group_b,
  input      [6:0]     store_tag_b,
  input      [127:0]   store_payload_b,
  input                rx_drain,
  output reg [4:0]     write_valid,
  output reg [34:0]    write_tag,
  output reg [639:0]   write_data,
  output               steer_empty
);

  localparam GROUPS = 5;
  localparam SLOTS  = 4;

  // --------------------------------------------------------------------------
  // Conflict queue state
  // --------------------------------------------------------------------------

  reg  [SLOTS-1:0]         slot_valid;
  reg  [SLOTS*GROUPS-1:0]  slot_group;
  reg  [SLOTS*7-1:0]       slot_tag;
  reg  [SLOTS*128-1:0]     slot_payload;

  // --------------------------------------------------------------------------
  // Group requests and grants
  // --------------------------------------------------------------------------

  wire [GROUPS-1:0] request_a = store_valid_a ? (5'b00001 << store_group_a) : 5'b00000;
  wire [GROUPS-1:0] request_b = store_valid_b ? (5'b00001 << store_group_b) : 5'b00000;

  // Queued flits take their group before new flits, so a queued flit waits
  // only behind older queue slots and is never starved by the input streams.
  function [SLOTS*GROUPS-1:0] rank_grants;
    input [SLOTS-1:0]        valid;
    input [SLOTS*GROUPS-1:0] groups;
    reg   [GROUPS-1:0]       taken;
    integer                  rank;
    begin
      taken = {GROUPS{1'b0}};
      for (rank = 0; rank < SLOTS; rank = rank + 1) begin
        rank_grants[rank*GROUPS +: GROUPS] = {GROUPS{valid[rank]}} & groups[rank*GROUPS +: GROUPS] & ~taken;
        taken                              = taken | rank_grants[rank*GROUPS +: GROUPS];
      end
    end
  endfunction

  function [GROUPS-1:0] any_rank;
    input [SLOTS*GROUPS-1:0] grants;
    integer                  rank;
    begin
      any_rank = {GROUPS{1'b0}};
      for (rank = 0; rank < SLOTS; rank = rank + 1) begin
        any_rank = any_rank | grants[rank*GROUPS +: GROUPS];
      end
    end
  endfunction

  // The queue grants are registered. They are computed from the queue's next
  // state, so that each write select starts at a register instead of behind
  // the rank priority, and the grants match the queue in every cycle.
  reg  [SLOTS*GROUPS-1:0]  grant_slot;
  reg  [GROUPS-1:0]        claimed;
  wire [GROUPS-1:0]        grant_a = request_a & ~claimed;
  wire [GROUPS-1:0]        grant_b = request_b & ~claimed & ~request_a;
  reg  [SLOTS-1:0]         slot_written;
  integer                  rank;

  always @* begin
    for (rank = 0; rank < SLOTS; rank = rank + 1) begin
      slot_written[rank] = |grant_slot[rank*GROUPS +: GROUPS];
    end
  end

  // --------------------------------------------------------------------------
  // Bank group write select
  // --------------------------------------------------------------------------

  reg  [4:0]   grant_valid;
  reg  [34:0]  grant_tag;
  reg  [639:0] grant_data;
  integer      group;
  integer      source;

  always @* begin
    grant_tag  = 35'd0;
    grant_data = 640'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      grant_valid[group] = claimed[group] | request_a[group] | request_b[group];
      for (source = 0; source < SLOTS; source = source + 1) begin
        grant_tag[group*7 +: 7]      = grant_tag[group*7 +: 7] | ({7{grant_slot[source*GROUPS+group]}} & slot_tag[source*7 +: 7]);
        grant_data[group*128 +: 128] = grant_data[group*128 +: 128] | ({128{grant_slot[source*GROUPS+group]}} & slot_payload[source*128 +: 128]);
      end
      grant_tag[group*7 +: 7]      = grant_tag[group*7 +: 7] | ({7{grant_a[group]}} & store_tag_a) | ({7{grant_b[group]}} & store_tag_b);
      grant_data[group*128 +: 128] = grant_data[group*128 +: 128] | ({128{grant_a[group]}} & store_payload_a) | ({128{grant_b[group]}} & store_payload_b);
    end
  end

  // --------------------------------------------------------------------------
  // Bank group write registers
  // --------------------------------------------------------------------------

  // The bank write and the tracker's arrival bit both come from these
  // registers, so a flit is never seen as arrived before it is in its bank.
  // The wire to the macro pins runs in their own cycle.
  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      write_valid <= 5'b00000;
    end else begin
      write_valid <= grant_valid;
    end
  end

  always @(posedge core_clk) begin
    write_tag  <= grant_tag;
    write_data <= grant_data;
  end

  // --------------------------------------------------------------------------
  // Queue fill
  // --------------------------------------------------------------------------

  wire wait_a = store_valid_a & (grant_a == 5'b00000);
  wire wait_b = store_valid_b & (grant_b == 5'b00000);

  // A waiting flit goes only into a slot that was empty at the start of the
  // cycle, so the fill select does not depend on this cycle's queue grants.
  // Flit a takes the lowest empty slot and flit b the highest.
  reg  [SLOTS-1:0] fill_a;
  reg  [SLOTS-1:0] fill_b;
  reg              found_a;
  reg              found_b;
  integer          probe;

  wire [SLOTS-1:0] slot_hold = ~(fill_a | fill_b);

  always @* begin
    fill_a  = {SLOTS{1'b0}};
    fill_b  = {SLOTS{1'b0}};
    found_a = 1'b0;
    found_b = 1'b0;
    for (probe = 0; probe < SLOTS; probe = probe + 1) begin
      if (!slot_valid[probe] && !found_a) begin
        fill_a[probe] = wait_a;
        found_a       = 1'b1;
      end
      if (!slot_valid[SLOTS-1-probe] && !found_b) begin
        fill_b[SLOTS-1-probe] = wait_b;
        found_b               = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue next state
  // --------------------------------------------------------------------------

  reg  [SLOTS*GROUPS-1:0]  slot_group_next;
  reg  [SLOTS*7-1:0]       slot_tag_next;
  reg  [SLOTS*128-1:0]     slot_payload_next;
  integer                  slot;

  wire [SLOTS-1:0]         slot_valid_next = (slot_valid & ~slot_written) | fill_a | fill_b;
  wire [SLOTS*GROUPS-1:0]  grant_slot_next = rank_grants(slot_valid_next, slot_group_next);

  always @* begin
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      slot_group_next[slot*GROUPS +: GROUPS] = ({GROUPS{fill_a[slot]}} & request_a) | ({GROUPS{fill_b[slot]}} & request_b) | ({GROUPS{slot_hold[slot]}} & slot_group[slot*GROUPS +: GROUPS]);
      slot_tag_next[slot*7 +: 7]             = ({7{fill_a[slot]}} & store_tag_a) | ({7{fill_b[slot]}} & store_tag_b) | ({7{slot_hold[slot]}} & slot_tag[slot*7 +: 7]);
      slot_payload_next[slot*128 +: 128]     = ({128{fill_a[slot]}} & store_payload_a) | ({128{fill_b[slot]}} & store_payload_b) | ({128{slot_hold[slot]}} & slot_payload[slot*128 +: 128]);
    end
  end

  always @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      slot_valid <= {SLOTS{1'b0}};
      grant_slot <= {SLOTS*GROUPS{1'b0}};
      claimed    <= {GROUPS{1'b0}};
    end else begin
      slot_valid <= slot_valid_next;
      grant_slot <= grant_slot_next;
      claimed    <= any_rank(grant_slot_next);

      // registered grants against the queue
      assert (grant_slot == rank_grants(slot_valid, slot_group));
      assert (claimed == any_rank(grant_slot));

      // queue overflow
      assert (!wait_a || found_a);
      assert (!wait_b || found_b);
      assert ((fill_a & fill_b) == {SLOTS{1'b0}});

      // input stream rules
      assert (!store_valid_a || store_group_a < 3'd5);
      assert (!store_valid_b || store_group_b < 3'd5);
      assert (!(store_valid_a && store_valid_b && store_group_a == store_group_b && store_tag_a == store_tag_b));
      assert (!(rx_drain && (store_valid_a || store_valid_b)));
    end
  end

  always @(posedge core_clk) begin
    slot_group   <= slot_group_next;
    slot_tag     <= slot_tag_next;
    slot_payload <= slot_payload_next;
  end

  assign steer_empty = !store_valid_a && !store_valid_b && (slot_valid == {SLOTS{1'b0}}) && (write_valid == 5'b00000);

endmodule
