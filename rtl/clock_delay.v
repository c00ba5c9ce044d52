// ============================================================================
// clock_delay.v
// Forwarded clock delay matched to launch clock-to-output
// ============================================================================

module clock_delay (
  input  clk_in,
  output clk_out
);

  wire stage_1;
  wire stage_2;

  // Three HB1xp67 give 62 ps (SS) and 34 ps (FF) rising with a 25 ps input
  // slew, close to the launch flop's clock-to-output at both corners. The
  // flow swaps each stage for another delay or buffer cell to trim the
  // forwarded clock against its data, and keeps them from other repair.
  HB1xp67_ASAP7_75t_L u_delay_1 (
    .A (clk_in),
    .Y (stage_1)
  );

  HB1xp67_ASAP7_75t_L u_delay_2 (
    .A (stage_1),
    .Y (stage_2)
  );

  HB1xp67_ASAP7_75t_L u_delay_3 (
    .A (stage_2),
    .Y (clk_out)
  );

endmodule
