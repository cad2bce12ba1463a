module clock_gate_edges_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint PERIOD_PS = 10000;

  // rising edges at 5 ns, 15 ns and so on
  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;

  always #5 clk = ~clk;

  clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  int gated_edges = 0;
  int errors = 0;
  int glitches = 0;

  function automatic void check(string name, bit ok, string detail);
    if (!ok) begin
      errors++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // The gated clock may rise only with the clock and fall only with it. The phase is read from the
  // time, so the check does not depend on the order of events within one time step.
  logic previous = 1'bx;

  always @(gclk) begin
    longint phase;
    phase = longint'($realtime * 1000.0) % PERIOD_PS;
    if (previous === 1'b0 && gclk === 1'b1) begin
      gated_edges++;
      if (phase != PERIOD_PS / 2) begin
        glitches++;
        if (glitches <= 2) check("glitch", 0, $sformatf("gated clock rose at %0.3f ns, off a clock edge", $realtime));
      end
    end
    if (previous === 1'b1 && gclk === 1'b0 && phase != 0) begin
      glitches++;
      if (glitches <= 2) check("glitch", 0, $sformatf("gated clock fell at %0.3f ns, off a clock edge", $realtime));
    end
    if (gclk !== 1'b0 && gclk !== 1'b1 && $realtime > 0) check("unknown", 0, $sformatf("gated clock is %b at %0.3f ns", gclk, $realtime));
    previous = gclk;
  end

  // windows run from one falling edge to another
  task automatic count_window(string name, int cycles, int expected, int start);
    repeat (cycles) @(negedge clk);
    check(name, gated_edges - start == expected, $sformatf("%0d gated edges in %0d cycles, expected %0d", gated_edges - start, cycles, expected));
  endtask

  initial begin
    int start;

    // steady enables
    @(negedge clk);
    count_window("enable_low", 8, 0, gated_edges);

    enable = 1'b1;
    count_window("enable_high", 8, 8, gated_edges);

    enable = 1'b0;
    test_enable = 1'b1;
    count_window("test_enable_high", 8, 8, gated_edges);

    test_enable = 1'b0;
    count_window("both_low", 4, 0, gated_edges);

    // an enable that rises while the clock is high opens the gate from the next edge on
    start = gated_edges;
    @(posedge clk);
    #2 enable = 1'b1;
    count_window("enable_rise_while_high", 4, 3, start);

    // an enable that falls while the clock is high leaves the current pulse whole
    start = gated_edges;
    @(posedge clk);
    #2 enable = 1'b0;
    count_window("enable_fall_while_high", 4, 1, start);

    // a test enable that rises while the clock is high
    start = gated_edges;
    @(posedge clk);
    #3 test_enable = 1'b1;
    count_window("test_enable_rise_while_high", 4, 3, start);

    $display("%0d gated edges, %0d glitches, %0d errors", gated_edges, glitches, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
