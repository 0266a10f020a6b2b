  // times of the clk edges at which step_busy rose and fell last, for judging bus transfers made around a
  // step (zbs_tb_lmem_flags.svh); the outputs change at the edge itself
  realtime lf_busy_rise_time = 0.0;
  realtime lf_busy_fall_time = 0.0;

  always @(posedge step_busy) lf_busy_rise_time = $realtime;
  always @(negedge step_busy) lf_busy_fall_time = $realtime;
