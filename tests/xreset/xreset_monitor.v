// ============================================================================
// xreset_monitor.v
// Unknown-value watch on one control output
// ============================================================================

`timescale 1ns/1ps

module xreset_monitor #(
  parameter SETTLE      = 3,
  parameter SYNC_ASSERT = 0
) (
  input clk,
  input released,
  input value
);

  integer reset_samples  = 0;
  integer reset_unknown  = 0;
  integer samples        = 0;
  integer unknown        = 0;
  integer high           = 0;
  integer settle_edges   = 0;
  real    first_unknown  = -1.0;

  // An output whose reset asserts through a synchronizer may be unknown for
  // the first edges with its reset low (+tx_assert_edges)
  integer assert_edges   = 0;
  integer reset_edges    = 0;

  initial begin
    if (SYNC_ASSERT != 0 && !$value$plusargs("tx_assert_edges=%d", assert_edges))
      assert_edges = 0;
  end

  always @(posedge clk) begin
    if (released === 1'b0) begin
      reset_edges = reset_edges + 1;
    end else begin
      reset_edges = 0;
    end
  end

  // Settling edges after release
  always @(posedge clk) begin
    if (released !== 1'b1) begin
      settle_edges = 0;
    end else if (settle_edges < SETTLE) begin
      settle_edges = settle_edges + 1;
    end
  end

  // The output is read at the falling edge, half a cycle before the rising
  // edge at which the receiver takes it. The simulation has no cell delays,
  // so this value is settled and free of races with the clock tree.
  always @(negedge clk) begin
    if (released === 1'b0 && reset_edges >= assert_edges) begin
      reset_samples = reset_samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        reset_unknown = reset_unknown + 1;
        if (first_unknown < 0.0) first_unknown = $realtime;
      end
    end else if (released === 1'b1 && settle_edges >= SETTLE) begin
      samples = samples + 1;
      if (value === 1'b1) high = high + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (first_unknown < 0.0) first_unknown = $realtime;
      end
    end
  end

endmodule
