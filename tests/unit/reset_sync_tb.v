// ============================================================================
// reset_sync_tb.v
// Unit bench for reset_sync: assertion, release edge, scan mode
// ============================================================================

`timescale 1ps/1ps

module reset_sync_tb;

  // --------------------------------------------------------------------------
  // Clock and device
  // --------------------------------------------------------------------------

  reg clk       = 1'b0;
  reg clock_on  = 1'b1;
  reg rst_n_in  = 1'b0;
  reg scan_mode = 1'b0;

  wire rst_n_out;

  always begin
    #500;
    if (clock_on)
      clk = ~clk;
  end

  reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_out)
  );

  integer errors  = 0;
  integer edges   = 0;
  integer release_edge;
  integer trial;
  integer offset;

  always @(posedge clk)
    edges = edges + 1;

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task expect_out;
    input       value;
    input [8*48-1:0] what;
    begin
      if (rst_n_out !== value) begin
        $display("ERROR: %0s: rst_n_out %b, expected %b at %0t ps", what, rst_n_out, value, $time);
        errors = errors + 1;
      end
    end
  endtask

  // Releases the input offset ps after a falling clock edge and returns the
  // number of rising edges up to and including the one that releases the
  // output, 0 when it rose without an edge
  task release_count;
    input  integer offset_ps;
    output integer count;
    integer start;
    begin
      @(negedge clk);
      #(offset_ps);
      rst_n_in = 1'b1;
      start = edges;
      #1;
      count = 0;
      if (rst_n_out === 1'b1) begin
        count = 0;
      end else begin
        while (rst_n_out !== 1'b1 && edges - start < 8)
          @(posedge clk or posedge rst_n_out) #1;
        count = edges - start;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // held low through many edges
    repeat (6) @(posedge clk);
    #1;
    expect_out(1'b0, "input low");

    // release on the second rising edge, from any point of the cycle
    for (trial = 0; trial < 10; trial = trial + 1) begin
      offset = trial * 97;
      release_count(offset, release_edge);
      if (release_edge != 2) begin
        $display("ERROR: released on rising edge %0d after the input rose %0d ps past a falling edge, expected 2",
                 release_edge, offset);
        errors = errors + 1;
      end

      // asserted without a clock edge
      @(negedge clk);
      #100;
      rst_n_in = 1'b0;
      #1;
      expect_out(1'b0, "asynchronous assertion");
    end

    // asserted while the clock is stopped, and held until two edges
    // after it runs again
    rst_n_in = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    clock_on = 1'b0;
    #3000;
    rst_n_in = 1'b0;
    #1;
    expect_out(1'b0, "assertion with the clock stopped");
    #2000;
    rst_n_in = 1'b1;
    #3000;
    expect_out(1'b0, "input released with the clock stopped");
    clock_on = 1'b1;
    @(posedge clk);
    #1;
    expect_out(1'b0, "first edge after the clock started");
    @(posedge clk);
    #1;
    expect_out(1'b1, "second edge after the clock started");

    // a pulse shorter than a cycle still restarts the count
    @(negedge clk);
    rst_n_in = 1'b0;
    #200;
    rst_n_in = 1'b1;
    #1;
    expect_out(1'b0, "short pulse");
    @(posedge clk);
    #1;
    expect_out(1'b0, "first edge after a short pulse");
    @(posedge clk);
    #1;
    expect_out(1'b1, "second edge after a short pulse");

    // scan mode holds the output inactive
    scan_mode = 1'b1;
    rst_n_in  = 1'b0;
    #1;
    expect_out(1'b1, "scan mode, input low");
    repeat (3) @(posedge clk);
    #1;
    expect_out(1'b1, "scan mode, edges with input low");
    scan_mode = 1'b0;
    #1;
    expect_out(1'b0, "scan mode left, input low");
    rst_n_in = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    expect_out(1'b1, "released after scan mode");

    if (errors == 0)
      $display("PASS reset_sync_tb");
    else
      $display("FAIL reset_sync_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(1000 * 1000);
    $display("FAIL reset_sync_tb: watchdog");
    $finish;
  end

endmodule
