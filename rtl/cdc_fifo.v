// ============================================================================
// cdc_fifo.v
// Asynchronous FIFO with Gray-coded pointers
// ============================================================================

module cdc_fifo #(
  parameter WIDTH            = 160,
  parameter DEPTH            = 8,
  parameter READ_EXTRA_STAGE = 0,
  parameter SYNC_RESET       = 0
) (
  input              wr_clk,
  input              wr_rst_n,
  input              wr_clear,
  input              wr_en,
  input  [WIDTH-1:0] wr_data,
  output [3:0]       wr_level,

  input              rd_clk,
  input              rd_rst_n,
  input              rd_clear,
  input              rd_en,
  output [WIDTH-1:0] rd_data,
  output [3:0]       rd_level
);

  // --------------------------------------------------------------------------
  // Pointer code
  // --------------------------------------------------------------------------

  // A pointer runs over 2*DEPTH positions. Position p is sent as the
  // reflected Gray code of p + OFFSET. These middle 2*DEPTH codes close into
  // a cycle at every even depth, since the first and last differ only in the
  // top bit. XOR with BASE_CODE makes position 0 all zeros, so that a
  // synchronizer in reset reads as position 0.
  localparam POINTER_BITS = (DEPTH > 8) ? 5 : 4;
  localparam INDEX_BITS   = (DEPTH > 8) ? 4 : 3;

  localparam integer OFFSET_VALUE = (1 << (POINTER_BITS - 1)) - DEPTH;
  localparam integer LAST_VALUE   = 2 * DEPTH - 1;
  localparam integer SPAN_VALUE   = 2 * DEPTH;
  localparam integer DEPTH_VALUE  = DEPTH;

  localparam [POINTER_BITS-1:0] OFFSET     = OFFSET_VALUE[POINTER_BITS-1:0];
  localparam [POINTER_BITS-1:0] LAST       = LAST_VALUE[POINTER_BITS-1:0];
  localparam [POINTER_BITS-1:0] BASE_CODE  = OFFSET ^ (OFFSET >> 1);
  localparam [POINTER_BITS-1:0] HALF       = DEPTH_VALUE[POINTER_BITS-1:0];
  localparam [INDEX_BITS-1:0]   HALF_INDEX = DEPTH_VALUE[INDEX_BITS-1:0];
  localparam [3:0]              SPAN_LOW   = SPAN_VALUE[3:0];
  localparam [3:0]              CAPACITY   = DEPTH_VALUE[3:0];

  generate
    if ((DEPTH % 2 != 0) || (DEPTH < 6) || (DEPTH > 12)) begin : depth_check
      // Elaboration stops here: DEPTH must be even, 6 to 12
      cdc_fifo_depth_not_supported u_depth_not_supported ();
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // The index is exact in INDEX_BITS, since position - DEPTH is below DEPTH
  reg  [WIDTH-1:0]        storage [0:DEPTH-1];
  wire [INDEX_BITS-1:0]   wr_index;
  wire [INDEX_BITS-1:0]   rd_index;
  wire                    wr_accept;
  wire                    rd_accept;

  reg  [POINTER_BITS-1:0] wr_position;
  reg  [POINTER_BITS-1:0] wr_gray;
  reg  [POINTER_BITS-1:0] rd_position;
  reg  [POINTER_BITS-1:0] rd_gray;

  assign wr_index = wr_position[INDEX_BITS-1:0] - ((wr_position >= HALF) ? HALF_INDEX : {INDEX_BITS{1'b0}});
  assign rd_index = rd_position[INDEX_BITS-1:0] - ((rd_position >= HALF) ? HALF_INDEX : {INDEX_BITS{1'b0}});

  always @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[wr_index] <= wr_data;
    end
  end

  // Read mux in the read clock, qualified by the synchronized write pointer
  assign rd_data = storage[rd_index];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  wire [POINTER_BITS-1:0] wr_position_next;
  wire [POINTER_BITS-1:0] wr_shifted_next;
  wire [POINTER_BITS-1:0] wr_gray_next;
  wire [POINTER_BITS-1:0] rd_gray_synced;
  wire [POINTER_BITS-1:0] rd_gray_seen;
  wire [POINTER_BITS-1:0] rd_binary_seen;
  wire [POINTER_BITS-1:0] rd_position_seen;
  wire                    wr_wrapped;

  assign wr_position_next = (wr_position == LAST) ? {POINTER_BITS{1'b0}} : wr_position + 1'b1;
  assign wr_shifted_next  = wr_position_next + OFFSET;
  assign wr_gray_next     = wr_shifted_next ^ (wr_shifted_next >> 1) ^ BASE_CODE;

  // With SYNC_RESET the resets act at a clock edge, and the pointer
  // synchronizers have none: they take the other side's pointer while it is
  // held at zero.
  wire sync_wr_rst_n = SYNC_RESET != 0 ? 1'b1 : wr_rst_n;
  wire sync_rd_rst_n = SYNC_RESET != 0 ? 1'b1 : rd_rst_n;

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (sync_wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // Read pointer back to a position: Gray to binary, less OFFSET
  assign rd_gray_seen = rd_gray_synced ^ BASE_CODE;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < POINTER_BITS; bit_index = bit_index + 1) begin : rd_decode
      assign rd_binary_seen[bit_index] = ^(rd_gray_seen >> bit_index);
    end
  endgenerate

  assign rd_position_seen = rd_binary_seen - OFFSET;

  // Level modulo 2*DEPTH, kept to four bits since it never exceeds DEPTH.
  // Writes beyond the level seen here are dropped.
  assign wr_wrapped = wr_position < rd_position_seen;
  assign wr_level   = wr_position[3:0] - rd_position_seen[3:0] + (wr_wrapped ? SPAN_LOW : 4'd0);
  assign wr_accept  = wr_en & ~wr_clear & (wr_level < CAPACITY);

  generate
    if (SYNC_RESET != 0) begin : write_sync_reset
      always @(posedge wr_clk) begin
        if (!wr_rst_n || wr_clear) begin
          wr_position <= {POINTER_BITS{1'b0}};
          wr_gray     <= {POINTER_BITS{1'b0}};
        end else if (wr_accept) begin
          wr_position <= wr_position_next;
          wr_gray     <= wr_gray_next;
        end
      end
    end else begin : write_async_reset
      always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
          wr_position <= {POINTER_BITS{1'b0}};
          wr_gray     <= {POINTER_BITS{1'b0}};
        end else if (wr_clear) begin
          wr_position <= {POINTER_BITS{1'b0}};
          wr_gray     <= {POINTER_BITS{1'b0}};
        end else if (wr_accept) begin
          wr_position <= wr_position_next;
          wr_gray     <= wr_gray_next;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  wire [POINTER_BITS-1:0] rd_position_next;
  wire [POINTER_BITS-1:0] rd_shifted_next;
  wire [POINTER_BITS-1:0] rd_gray_next;
  wire [POINTER_BITS-1:0] wr_gray_synced;
  wire [POINTER_BITS-1:0] wr_gray_seen;
  wire [POINTER_BITS-1:0] wr_binary_seen;
  wire [POINTER_BITS-1:0] wr_position_seen;
  wire                    rd_wrapped;

  assign rd_position_next = (rd_position == LAST) ? {POINTER_BITS{1'b0}} : rd_position + 1'b1;
  assign rd_shifted_next  = rd_position_next + OFFSET;
  assign rd_gray_next     = rd_shifted_next ^ (rd_shifted_next >> 1) ^ BASE_CODE;

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (sync_rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // The extra stage delays the write pointer by one read cycle, so that a
  // pointer reset on the write side reaches the read logic no earlier than a
  // clear synchronized from the same reset in parallel.
  generate
    if (READ_EXTRA_STAGE != 0) begin : read_extra
      reg [POINTER_BITS-1:0] wr_gray_delayed;

      always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
          wr_gray_delayed <= {POINTER_BITS{1'b0}};
        end else begin
          wr_gray_delayed <= wr_gray_synced;
        end
      end

      assign wr_gray_seen = wr_gray_delayed ^ BASE_CODE;
    end else begin : read_direct
      assign wr_gray_seen = wr_gray_synced ^ BASE_CODE;
    end
  endgenerate

  generate
    for (bit_index = 0; bit_index < POINTER_BITS; bit_index = bit_index + 1) begin : wr_decode
      assign wr_binary_seen[bit_index] = ^(wr_gray_seen >> bit_index);
    end
  endgenerate

  assign wr_position_seen = wr_binary_seen - OFFSET;

  assign rd_wrapped = wr_position_seen < rd_position;
  assign rd_level   = wr_position_seen[3:0] - rd_position[3:0] + (rd_wrapped ? SPAN_LOW : 4'd0);
  assign rd_accept  = rd_en & ~rd_clear & (rd_level != 4'd0);

  generate
    if (SYNC_RESET != 0) begin : read_sync_reset
      always @(posedge rd_clk) begin
        if (!rd_rst_n || rd_clear) begin
          rd_position <= {POINTER_BITS{1'b0}};
          rd_gray     <= {POINTER_BITS{1'b0}};
        end else if (rd_accept) begin
          rd_position <= rd_position_next;
          rd_gray     <= rd_gray_next;
        end
      end
    end else begin : read_async_reset
      always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
          rd_position <= {POINTER_BITS{1'b0}};
          rd_gray     <= {POINTER_BITS{1'b0}};
        end else if (rd_clear) begin
          rd_position <= {POINTER_BITS{1'b0}};
          rd_gray     <= {POINTER_BITS{1'b0}};
        end else if (rd_accept) begin
          rd_position <= rd_position_next;
          rd_gray     <= rd_gray_next;
        end
      end
    end
  endgenerate

endmodule
