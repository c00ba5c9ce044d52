`timescale 1ns/1ps
// ============================================================================
// tx_edge_monitor.sv  Transmit pins of one module against its forwarded clock
// ============================================================================

// The constraints time each module's transmit outputs against its forwarded
// clock on the same edge (multicycle 0 for setup, -1 for hold), so the data
// launched by one rising edge of tx_clk is judged against the tx_fclk edge
// that clock_delay makes of that same tx_clk edge. This holds only if:
//
// 1. tx_fclk rises once in every high phase of tx_clk and falls once in every
//    low phase: a copy of tx_clk, delayed by less than half a period and
//    never gated, stopped or inverted, whatever the resets, enable or link.
// 2. valid and data change only in the time step of a rising edge of tx_clk.
//    The tx_fclk rise of that tx_clk edge follows by the delay of the cell
//    model (none in this bench, so the change and the tx_fclk rise share one
//    time step). A change at a falling edge or between edges lies half a
//    period or more from the forwarded edge it would be judged against.
//
// A valid that falls in the time step of its module reset's assertion, with
// the data held, is the asynchronous clear of the launch flop. It is counted
// apart: the constraints on the asynchronous inputs cover that path.

module tx_edge_monitor
  import d2d_pkg::*;
#(
  parameter string NAME = "a"
) (
  input logic         tx_clk,
  input logic         tx_fclk,
  input logic         tx_valid,
  input logic [159:0] tx_data,
  input logic         module_rst_n,
  input logic         module_enabled,
  input logic         checks_on
);

  // --------------------------------------------------------------------------
  // Edge record
  // --------------------------------------------------------------------------

  int  fclk_rises    = 0;
  int  fclk_falls    = 0;
  int  rises_at_fall = 0;
  int  falls_at_rise = 0;
  real clock_rise_ns = -1.0;
  real fclk_rise_ns  = -1.0;
  real reset_ns      = -1.0;

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  int           edges_checked   = 0;
  int           edges_in_reset  = 0;
  int           edges_disabled  = 0;
  real          delay_ns        = 0.0;
  int           changes_checked = 0;
  int           reset_clears    = 0;
  real          change_ns       = -1.0;
  logic [160:0] toggled         = '0;
  logic         valid_before    = 0;
  logic [159:0] data_before     = '0;
  bit           reported        = 0;

  // ==========================================================================
  // Forwarded clock against tx_clk
  // ==========================================================================

  // Each count is taken at the opposite edge of tx_clk, so the order of
  // events inside one time step cannot move an edge into the wrong cycle.
  always @(posedge tx_clk) begin
    clock_rise_ns = $realtime;
    if (checks_on && fclk_falls - falls_at_rise != 1)
      fail($sformatf("tx_fclk_%s fell %0d times in one low phase of tx_clk, expected once",
                     NAME, fclk_falls - falls_at_rise));
    falls_at_rise = fclk_falls;
  end

  always @(negedge tx_clk) begin
    if (checks_on) begin
      if (fclk_rises - rises_at_fall != 1)
        fail($sformatf("tx_fclk_%s rose %0d times in one high phase of tx_clk, expected once",
                       NAME, fclk_rises - rises_at_fall));
      else if (fclk_rise_ns - clock_rise_ns > delay_ns)
        delay_ns = fclk_rise_ns - clock_rise_ns;
    end
    rises_at_fall = fclk_rises;
  end

  always @(posedge tx_fclk) begin
    fclk_rises++;
    fclk_rise_ns = $realtime;
    if (checks_on) begin
      if (tx_clk !== 1'b1)
        fail($sformatf("tx_fclk_%s rose while tx_clk is low", NAME));
      edges_checked++;
      if (!module_rst_n)
        edges_in_reset++;
      if (!module_enabled)
        edges_disabled++;
    end
  end

  always @(negedge tx_fclk) begin
    fclk_falls++;
    if (checks_on && tx_clk !== 1'b0)
      fail($sformatf("tx_fclk_%s fell while tx_clk is high", NAME));
  end

  // ==========================================================================
  // Transmit pins against the launch edge
  // ==========================================================================

  always @(negedge module_rst_n)
    reset_ns = $realtime;

  always @(tx_valid or tx_data) begin
    bit    valid_changed;
    bit    data_changed;
    string pins;

    valid_changed = tx_valid !== valid_before;
    data_changed  = tx_data !== data_before;

    if (checks_on && (valid_changed || data_changed)) begin
      if ($realtime == clock_rise_ns) begin
        if (change_ns != $realtime)
          changes_checked++;
      end else if (valid_changed && !data_changed && !tx_valid && !module_rst_n
                   && reset_ns == $realtime) begin
        reset_clears++;
      end else begin
        pins = valid_changed && data_changed ? $sformatf("tx_%s_valid and tx_%s_data", NAME, NAME)
             : valid_changed                 ? $sformatf("tx_%s_valid", NAME)
             :                                 $sformatf("tx_%s_data", NAME);
        fail($sformatf("%s changed %0.0f ps after the last rising edge of tx_clk (tx_clk now %0d), not in its time step",
                       pins, ($realtime - clock_rise_ns) * 1000.0, tx_clk));
      end
      toggled   = toggled | {tx_valid ^ valid_before, tx_data ^ data_before};
      change_ns = $realtime;
    end

    valid_before = tx_valid;
    data_before  = tx_data;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string figures();
    string edges;
    string changes;
    edges   = $sformatf("%0d tx_fclk_%s rises checked (%0d in reset, %0d disabled, delay %0.0f ps)",
                        edges_checked, NAME, edges_in_reset, edges_disabled, delay_ns * 1000.0);
    changes = $sformatf("%0d output changes checked (%0d reset clears, %0d of 161 pins toggled)",
                        changes_checked, reset_clears, $countones(toggled));
    return $sformatf("tx edges module %s: %s, %s", NAME.toupper(), edges, changes);
  endfunction

  // A count of zero means the check never ran, which must not pass.
  function automatic void report();
    reported = 1;
    $display("%s", figures());
    if (edges_checked == 0 || changes_checked == 0)
      fail($sformatf("tx edges module %s: nothing checked", NAME.toupper()));
  endfunction

  // Failed runs end in fail(), before the main sequence reports.
  final
    if (!reported)
      $display("%s", figures());

endmodule
