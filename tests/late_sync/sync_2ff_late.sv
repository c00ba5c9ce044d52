`timescale 1ns/1ps
// ============================================================================
// sync_2ff_late.sv  Synchronizer model with late resolution, simulation only
// ============================================================================

package late_sync_pkg;
  int matched = 0;
  bit checked = 0;
endpackage

module sync_2ff #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_out;
  reg [WIDTH-1:0] d_last;
  reg [WIDTH-1:0] d_now;
  reg [WIDTH-1:0] d_before;
  realtime        d_change_ns = -1.0;

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  string           path;
  string           patterns = "";
  real             probability = 0.5;
  real             window_ps = -1.0;
  int              seed = 1;
  bit              late_on = 0;
  longint unsigned state;
  longint          changes = 0;
  longint          delayed = 0;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic bit selected(input string text, input string list);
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

  // xorshift64 seeded from the seed and an FNV-1a hash of the path
  function automatic longint unsigned path_hash(input string text);
    longint unsigned hash;
    hash = 64'hCBF29CE484222325;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ longint'(text[i])) * 64'h100000001B3;
    return hash;
  endfunction

  function automatic bit draw_late();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return real'(state >> 40) < probability * 16777216.0;
  endfunction

  // Plusargs: +late_sync (comma-separated parts of the instance path, or *),
  // +late_prob, +late_seed, +late_window_ps. Without +late_sync the model
  // behaves as rtl/sync_2ff.v. Each instance draws from its own sequence,
  // seeded from its path, so runs repeat.
  initial begin
    path = $sformatf("%m");
    void'($value$plusargs("late_sync=%s", patterns));
    void'($value$plusargs("late_prob=%f", probability));
    void'($value$plusargs("late_seed=%d", seed));
    void'($value$plusargs("late_window_ps=%f", window_ps));
    late_on = selected(path, patterns);
    state = path_hash(path) ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    if (state == 0)
      state = 1;
    if (late_on)
      late_sync_pkg::matched++;

    // A pattern that selects nothing would pass as a nominal run.
    #1;
    if (patterns != "" && !late_sync_pkg::checked) begin
      late_sync_pkg::checked = 1;
      if (late_sync_pkg::matched == 0)
        $fatal(1, "late_sync: +late_sync=%s matches no sync_2ff instance", patterns);
      $display("late_sync: +late_sync=%s matches %0d instances, probability %0.2f, seed %0d, %s",
               patterns, late_sync_pkg::matched, probability, seed,
               window_ps < 0.0 ? "any change" : $sformatf("changes within %0.0f ps of the edge", window_ps));
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------

  // d_last is the value d had at the previous edge, so a late change reaches
  // the first stage exactly one edge after its nominal edge, in order.
  always @(posedge clk)
    d_last <= d;

  // With +late_window_ps only the last change before the edge can be late,
  // and only when it falls within the window, as in a real flop.
  always @(d) begin
    d_before    = d_now;
    d_now       = d;
    d_change_ns = $realtime;
  end

  function automatic bit may_be_late();
    if (!late_on || d === d_last)
      return 0;
    return window_ps < 0.0 || ($realtime - d_change_ns) * 1000.0 <= window_ps;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= {WIDTH{1'b0}};
      sync_out  <= {WIDTH{1'b0}};
    end else begin
      if (late_on && d !== d_last)
        changes++;
      if (may_be_late() && draw_late()) begin
        delayed++;
        sync_meta <= window_ps < 0.0 ? d_last : d_before;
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
