  // run options
  localparam realtime DRIVE_NS = 1.0;

  string test_name = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real clk_period_ns = 8.333;
  real hclk_period_ns = 13.333;
  real hclk_phase_ns = 0.0;
  real watchdog_us = 0.0;
  bit keep_going = 1'b0;
  int error_count = 0;

  // checks start once both resets have acted
  bit checks_on = 1'b0;

  task automatic read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    keep_going = $test$plusargs("keep_going");

    // the test's name joins the seed, so that every run has its own hclk phase
    for (int index = 0; index < test_name.len(); index++)
      seed = seed * 31 + int'(test_name[index]);
    void'($urandom(seed));
    hclk_phase_ns = 0.25 + real'($urandom_range(12800, 0)) / 1000.0;
    $timeformat(-9, 3, " ns", 0);
    case (test_name)
      "workload": watchdog_us = 1500.0;
      "backpressure": watchdog_us = 3000.0;
      "ahb": watchdog_us = 1500.0;
      default: watchdog_us = 2500.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("run test=%s, random seed %0d, clk %.3f ns, hclk %.3f ns, hclk phase %.3f ns",
             test_name, seed, clk_period_ns, hclk_period_ns, hclk_phase_ns);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %t)", message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  task automatic check_failed(input string message);
    error_count++;
    if (!keep_going || error_count >= 40)
      fail(message);
    $display("%t ERROR %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("%t %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (error_count > 0)
      fail($sformatf("%0d checks failed", error_count));
    $display("BENCH PASS");
    $finish;
  endtask

  // clocks; half periods are whole picoseconds, so the edges fall where the bench computes them
  real clk_half_ns = 0.0;
  real hclk_half_ns = 0.0;

  function automatic void set_clock_periods(input real clk_ns, input real hclk_ns);
    clk_half_ns = real'($rtoi(clk_ns * 500.0 + 0.5)) / 1000.0;
    hclk_half_ns = real'($rtoi(hclk_ns * 500.0 + 0.5)) / 1000.0;
    clk_period_ns = 2.0 * clk_half_ns;
    hclk_period_ns = 2.0 * hclk_half_ns;
  endfunction

  // a new period takes effect from the next half cycle
  task automatic start_clocks();
    set_clock_periods(clk_period_ns, hclk_period_ns);
    fork
      forever begin
        #(clk_half_ns) clk = 1'b1;
        #(clk_half_ns) clk = 1'b0;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          hclk = 1'b1;
          #(hclk_half_ns) hclk = 1'b0;
          #(hclk_half_ns);
        end
      end
    join_none
  endtask

  task automatic start_watchdog();
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %.0f us", test_name, watchdog_us));
      end
    join_none
  endtask

  // drive points: inputs change a fixed time after their clock's rising edge
  task automatic clk_edge_drive(input int edges = 1);
    repeat (edges) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic hclk_edge_drive(input int edges = 1);
    repeat (edges) @(posedge hclk);
    #(DRIVE_NS);
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction
