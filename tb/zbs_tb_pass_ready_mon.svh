  // sp_ready around the initial pass (interface, Step control; specification, Initial pass): low from the second
  // cycle after the start edge up to and including the first cycle after the pass, and high again in the second
  // cycle after it. The pass begins in the third cycle after the start edge and takes 144 cycles, so sp_ready is
  // low in cycles 2 to 147 of a step and high in cycle 148. Cycles are counted from the start edge, the first cycle
  // after it being cycle 1; a step that a compute reset comes near is not judged.
  //
  // The low part is judged in every step of every run. The rise in cycle 148 is judged in the steps of the run
  // setpoints alone, and each miss there is counted without ending the run, which then fails at its end: the
  // design raises sp_ready in cycle 151, because its initial pass runs a 49th group of three lmem cycles for the
  // result and the copy of k = 47 (design review, BN-1; listed in tb/pending). Judged in every run, the miss
  // would end all twelve runs in their first step, and the mutants check, which needs every run to pass with no
  // mutant on, could not run at all.
  localparam int PR_PASS_BEGIN = 3;
  localparam int PR_PASS_CYCLES = 144;
  localparam int PR_READY_AGAIN = PR_PASS_BEGIN + PR_PASS_CYCLES + 1;

  int pr_step_cycle = 0;
  bit [7:0] pr_rst_history = 8'h00;
  int pr_windows_checked = 0;
  int pr_rise_misses = 0;

  always @(posedge clk) begin
    pr_rst_history = {pr_rst_history[6:0], rst_n};
    pr_step_cycle = step_busy ? pr_step_cycle + 1 : 0;
    if (checks_on && !test_mode && pr_rst_history == 8'hFF) begin
      if (pr_step_cycle >= 2 && pr_step_cycle < PR_READY_AGAIN && sp_ready)
        check_failed($sformatf("sp_ready high in cycle %0d after the start edge, low expected up to cycle %0d",
                               pr_step_cycle, PR_READY_AGAIN - 1));
      if (pr_step_cycle == PR_READY_AGAIN) begin
        if (test_name == "setpoints" && !sp_ready) begin
          pr_rise_misses++;
          error_count++;
          $display("%t ERROR sp_ready low in cycle %0d after the start edge, the second after the initial pass (miss %0d, design review BN-1)",
                   $realtime, pr_step_cycle, pr_rise_misses);
        end
        pr_windows_checked++;
      end
    end
  end
