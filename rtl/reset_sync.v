// ============================================================================
// reset_sync.v
// Reset synchronizer, two-flop release, assertion as chosen
// ============================================================================

module reset_sync #(
  parameter ASSERT_SYNC = 0
) (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out
);

  reg release_meta;
  reg release_out;

  // Synchronized assertion passes both edges through the two flops, so the
  // output changes only at a clock edge. The clock must then run while the
  // reset is held.
  generate
    if (ASSERT_SYNC != 0) begin : assert_sync
      always @(posedge clk) begin
        release_meta <= rst_n_in;
        release_out  <= release_meta;
      end
    end else begin : assert_async
      always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          release_meta <= 1'b0;
          release_out  <= 1'b0;
        end else begin
          release_meta <= 1'b1;
          release_out  <= release_meta;
        end
      end
    end
  endgenerate

  // Shift mode holds the synchronized reset inactive
  assign rst_n_out = release_out | scan_mode;

endmodule
