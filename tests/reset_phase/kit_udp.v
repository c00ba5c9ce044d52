// ============================================================================
// kit_udp.v
// Two-state models of the kit cells' state tables
// ============================================================================

// These replace the kit's state tables under its cells, the flops with
// non-blocking updates. A sequential UDP is evaluated at once in the build
// of Verilator, so the next flop on the same clock edge samples the new
// value. The X-check tables drive 0, as nothing is unknown in two states.

// Edge flop
module altos_dff (
  output reg q,
  input      v,
  input      clk,
  input      d,
  input      xcr
);

  always @(posedge clk)
    q <= d;

endmodule

// Clear before set, as the table's first rows
module altos_dff_sr_0 (
  output reg q,
  input      v,
  input      clk,
  input      d,
  input      s,
  input      r,
  input      xcr
);

  always @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;

endmodule

// Latch, open while clk is high
module altos_latch (
  output reg q,
  input      v,
  input      clk,
  input      d
);

  always_latch
    if (clk)
      q = d;

endmodule

// X checks
module altos_dff_err (
  output q,
  input  clk,
  input  d
);

  assign q = 1'b0;

endmodule

module altos_dff_sr_err (
  output q,
  input  clk,
  input  d,
  input  s,
  input  r
);

  assign q = 1'b0;

endmodule
