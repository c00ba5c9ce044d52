`timescale 1ns/1ps
// ============================================================================
// sync_2ff_late.sv  Synchronizer with late resolution, simulation only
// ============================================================================

package late_sync_pkg;

  int instances = 0;
  int matched   = 0;
  bit checked   = 0;

  // Plusargs, read once
  string patterns    = "";
  string skipped     = "";
  real   probability = 0.5;
  real   window_ps   = -1.0;
  int    seed        = 1;
  bit    read_done   = 0;

  function automatic void read_plusargs();
    if (read_done)
      return;
    read_done = 1;
    void'($value$plusargs("late_sync=%s", patterns));
    void'($value$plusargs("late_skip=%s", skipped));
    void'($value$plusargs("late_prob=%f", probability));
    void'($value$plusargs("late_seed=%d", seed));
    void'($value$plusargs("late_window_ps=%f", window_ps));
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic bit listed(input string text, input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          string part;
          part = list.substr(start, i - 1);
          if (part == "*" || contains(text, part))
            return 1;
        end
        start = i + 1;
      end
    return 0;
  endfunction

  function automatic bit selected(input string text);
    return listed(text, patterns) && !listed(text, skipped);
  endfunction

  // xorshift64 seeded from the seed and an FNV-1a hash of the path
  function automatic longint unsigned first_state(input string text);
    longint unsigned hash;
    hash = 64'hCBF29CE484222325;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ longint'(text[i])) * 64'h100000001B3;
    hash = hash ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    return hash == 0 ? 1 : hash;
  endfunction

  function automatic longint unsigned next_state(input longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic bit late_draw(input longint unsigned state);
    return real'(state >> 40) < probability * 16777216.0;
  endfunction

  function automatic bit in_window(input realtime change_ns);
    return window_ps < 0.0 || ($realtime - change_ns) * 1000.0 <= window_ps;
  endfunction

  // A pattern that selects nothing would pass as a nominal run. A netlist
  // has no synchronizer instance at all, and is not checked.
  function automatic void enroll(input bit late_on);
    instances++;
    if (late_on)
      matched++;
  endfunction

  function automatic void check_once();
    if (patterns == "" || checked)
      return;
    checked = 1;
    if (matched == 0)
      $fatal(1, "late_sync: +late_sync=%s selects none of %0d synchronizers", patterns, instances);
    $display("late_sync: +late_sync=%s%s matches %0d of %0d synchronizers, probability %0.2f, seed %0d, %s",
             patterns, skipped == "" ? "" : {" +late_skip=", skipped}, matched, instances, probability, seed,
             window_ps < 0.0 ? "any change" : $sformatf("changes within %0.0f ps of the edge", window_ps));
  endfunction

endpackage

// ============================================================================
// Two-flop synchronizer
// ============================================================================

// Without +late_sync the model behaves as the design's sync_2ff. An instance
// whose path holds a part of +late_sync (comma-separated, or *) and none of
// +late_skip lets each change of d reach the first stage at its nominal edge
// or one edge late, in order, with +late_prob (default 0.5). Each instance
// draws from its own sequence, seeded from +late_seed and its path, so runs
// repeat.
module sync_2ff #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0]  sync_meta;
  reg [WIDTH-1:0]  sync_out;
  reg [WIDTH-1:0]  d_last;
  reg [WIDTH-1:0]  d_now;
  reg [WIDTH-1:0]  d_before;
  realtime         d_change_ns = -1.0;

  string           path;
  bit              late_on = 0;
  longint unsigned state;
  longint          changes = 0;
  longint          delayed = 0;

  initial begin
    path = $sformatf("%m");
    late_sync_pkg::read_plusargs();
    late_on = late_sync_pkg::selected(path);
    state = late_sync_pkg::first_state(path);
    late_sync_pkg::enroll(late_on);
    #1;
    late_sync_pkg::check_once();
  end

  // d_last is the value d had at the previous edge, so a late change reaches
  // the first stage exactly one edge after its nominal edge.
  always @(posedge clk)
    d_last <= d;

  // With +late_window_ps only the last change before the edge can be late,
  // and only when it falls within the window, as in a real flop.
  always @(d) begin
    d_before    = d_now;
    d_now       = d;
    d_change_ns = $realtime;
  end

  function automatic bit draw_late();
    if (!late_on || d === d_last || !late_sync_pkg::in_window(d_change_ns))
      return 0;
    state = late_sync_pkg::next_state(state);
    return late_sync_pkg::late_draw(state);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= {WIDTH{1'b0}};
      sync_out  <= {WIDTH{1'b0}};
    end else begin
      if (late_on && d !== d_last)
        changes++;
      if (draw_late()) begin
        delayed++;
        sync_meta <= late_sync_pkg::window_ps < 0.0 ? d_last : d_before;
      end else begin
        sync_meta <= d;
      end
      sync_out <= sync_meta;
    end
  end

  assign q = sync_out;

  final
    if (late_on)
      $display("late_sync: %s delayed %0d of %0d changes", path, delayed, changes);

endmodule

// ============================================================================
// Kit hold buffer
// ============================================================================

// Zero-delay model of the cell that clock_delay instantiates. The sign-off
// command takes a model file into the bench build only for a module that the
// sources use and do not define, and compiles that file ahead of the RTL,
// where the first of two modules of one name is kept. This cell brings the
// file in, and sync_2ff above then stands in for the RTL's.
module HB1xp67_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = A;

endmodule
