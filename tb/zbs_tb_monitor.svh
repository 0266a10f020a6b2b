  // clk-domain view of the ports
  int unsigned cycle = 0;
  bit [15:0] rst_history = 16'h0;
  bit [15:0] hrst_history = 16'h0;
  int rst_low_clk = 0;
  int hrst_low_clk = 0;
  realtime last_clk_edge = 0.0;

  bit busy_q = 1'b0;
  bit start_q = 1'b0;
  bit vo_valid_q = 1'b0;
  bit vo_ready_q = 1'b0;
  logic [63:0] vo_data_q = 64'h0;

  // steps
  typedef struct {
    bit [63:0] beat [48];
  } beat_set_t;

  typedef struct {
    int start_edge;
    int end_edge;
    int busy_cycles;
    int beats;
    bit aborted;
    bit converged;
    bit fault;
    bit saturated;
    bit [5:0] flags;
  } step_log_t;

  int steps_started = 0;
  int steps_ended = 0;
  int step_start_edge = 0;
  int busy_cycles = 0;
  int beat_count = 0;
  int beat_edge = 0;
  bit [63:0] step_beats [48];
  beat_set_t expect_queue [$];
  beat_set_t expect_current;
  bit expect_armed = 1'b0;
  step_log_t step_log [$];
  int chained_starts = 0;
  int sp_accepted_at_start = 0;
  int compute_reset_edge = -1;

  // set points
  typedef struct {
    int accepted_edge;
    bit [63:0] data;
    bit in_step;
  } sp_beat_t;

  sp_beat_t sp_log [$];
  int sp_accepted = 0;
  bit sp_unresolved = 1'b0;
  bit [31:0] sp_staged [48];
  byte pend_state [48];
  int pend_edge [48];

  // FAULT expectations: 0 clear, 1 set, 2 either
  byte lane_fault_expected [3] = '{2, 2, 2};
  byte badidx_expected = 0;
  byte lost_expected = 0;
  byte overrun_expected = 0;
  int overrun_run = 0;

  localparam int SP_WINDOW = 16;

  function automatic bit is_rail(input bit [15:0] part);
    return part == 16'h7FFF || part == 16'h8000;
  endfunction

  function automatic bit [15:0] lmem_s_addr(input int k, input int half);
    return mem_addr(REGION_LMEM, 64 + k, half);
  endfunction

  // compute domain in reset or not yet ready: crst_n follows rst_n by two edges, cready two more
  function automatic bit compute_not_ready();
    return !(rst_history[2] && rst_history[3] && rst_history[4]);
  endfunction

  function automatic bit reset_near();
    return rst_history[7:0] != 8'hFF;
  endfunction

  task automatic check_beat(input int k, input bit [63:0] beat);
    if (k >= 48) begin
      check_failed($sformatf("voltage beat %0d in one step", k + 1));
      return;
    end
    if (beat[39:32] != 8'(k))
      check_failed($sformatf("voltage beat %0d carries k = %0d", k, beat[39:32]));
    if (beat[63:47] != 17'h0)
      check_failed($sformatf("voltage beat %0d: bits 63:47 not zero (0x%016h)", k, beat));
    if (beat[46:43] < 4'd1 || beat[46:43] > 4'd6)
      check_failed($sformatf("voltage beat %0d: %0d iterations", k, beat[46:43]));
    if (!beat[41] && beat[46:43] != 4'd6)
      check_failed($sformatf("voltage beat %0d: not converged after %0d iterations", k, beat[46:43]));
    if (beat[40] && !is_rail(beat[31:16]) && !is_rail(beat[15:0]))
      check_failed($sformatf("voltage beat %0d: sat flag with V = (%0d, %0d) inside the range", k,
                             $signed(beat[31:16]), $signed(beat[15:0])));
    if (k > 0 && beat[46:41] != step_beats[0][46:41])
      check_failed($sformatf("voltage beat %0d: flags 0x%02h differ from beat 0 (0x%02h)", k, beat[46:41],
                             step_beats[0][46:41]));
    if (expect_armed && beat != expect_current.beat[k])
      check_failed($sformatf("voltage beat %0d of step %0d: 0x%016h, expected 0x%016h", k, steps_started, beat,
                             expect_current.beat[k]));
  endtask

  task automatic on_step_start();
    steps_started++;
    step_start_edge = int'(cycle) - 1;
    sp_accepted_at_start = sp_accepted;
    if (sp_log.size() > 0 && sp_log[$].accepted_edge == step_start_edge)
      sp_accepted_at_start--;
    busy_cycles = 0;
    beat_count = 0;
    if (step_converged)
      check_failed("step_converged still high in the first cycle of a step");
    expect_armed = expect_queue.size() > 0;
    if (expect_armed)
      expect_current = expect_queue.pop_front();
    ctrl_flat_expected = 1'b0;

    // set points accepted just before the start edge may reach the staging half on their way
    foreach (sp_log[index]) begin
      if (!sp_log[index].in_step && sp_log[index].accepted_edge >= step_start_edge - SP_WINDOW &&
          sp_log[index].data[39:32] < 8'd48)
        shadow.write_either(lmem_s_addr(int'(sp_log[index].data[39:32]), 1), 3'd2, sp_log[index].data[31:0]);
    end
    for (int k = 0; k < 48; k++) begin
      if (pend_state[k] != 0)
        shadow.write(lmem_s_addr(k, 0), 3'd2, sp_staged[k]);
      pend_state[k] = 0;
    end
    shadow.forget_region(REGION_IMEM0);
    shadow.forget_region(REGION_IMEM1);
    shadow.forget_region(REGION_VMEM);
  endtask

  task automatic on_step_end(input bit aborted);
    step_log_t entry;
    steps_ended++;
    entry.start_edge = step_start_edge;
    entry.end_edge = int'(cycle);
    entry.busy_cycles = busy_cycles;
    entry.beats = beat_count;
    entry.aborted = aborted;
    entry.converged = step_converged;
    entry.fault = step_fault;
    entry.saturated = 1'b0;
    entry.flags = step_beats[0][46:41];
    for (int k = 0; k < 48 && k < beat_count; k++)
      entry.saturated |= step_beats[k][40];
    if (!aborted) begin
      if (beat_count != 48)
        check_failed($sformatf("step %0d ended after %0d beats", steps_started, beat_count));
      else if (beat_edge != int'(cycle) - 1)
        check_failed($sformatf("step_busy fell %0d cycles after the 48th beat", int'(cycle) - 1 - beat_edge));
      if (beat_count == 48) begin
        if (step_converged != step_beats[0][41])
          check_failed($sformatf("step_converged = %0d at the end of a step whose beats say %0d", step_converged,
                                 step_beats[0][41]));
        if (step_fault != step_beats[0][42])
          check_failed($sformatf("step_fault = %0d at the end of a step whose beats say %0d", step_fault,
                                 step_beats[0][42]));
        for (int k = 0; k < 48; k++) begin
          shadow.write(mem_addr(REGION_VMEM, k, 0), 3'd2, step_beats[k][31:0]);
          shadow.write(mem_addr(REGION_VMEM, k, 1), 3'd0, {31'h0, step_beats[k][40]});
          shadow.forget(mem_addr(REGION_VMEM, k, 1), 32'hFFFFFFFE);
        end
      end
    end
    step_log.push_back(entry);
    expect_armed = 1'b0;

    // set points accepted near the end may be written after busy falls
    foreach (sp_log[index]) begin
      if (sp_log[index].in_step && sp_log[index].accepted_edge >= int'(cycle) - SP_WINDOW &&
          sp_log[index].data[39:32] < 8'd48) begin
        int k = int'(sp_log[index].data[39:32]);
        if (pend_state[k] == 1)
          pend_state[k] = 2;
        shadow.write_either(lmem_s_addr(k, 0), 3'd2, sp_log[index].data[31:0]);
      end
    end
  endtask

  // crst_n falls after this edge; LOST reports pending bits and beats still in the input buffer
  task automatic on_compute_reset();
    bit definite = 1'b0;
    bit maybe = 1'b0;
    compute_reset_edge = int'(cycle);
    foreach (sp_log[index]) begin
      if (sp_log[index].accepted_edge >= int'(cycle) - SP_WINDOW)
        maybe = 1'b1;
      if (sp_log[index].accepted_edge >= int'(cycle) - SP_WINDOW && sp_log[index].data[39:32] < 8'd48) begin
        int k = int'(sp_log[index].data[39:32]);
        if (sp_log[index].in_step) begin
          shadow.write_either(lmem_s_addr(k, 1), 3'd2, sp_log[index].data[31:0]);
          if (pend_state[k] == 1 && pend_edge[k] >= int'(cycle) - SP_WINDOW)
            pend_state[k] = 2;
        end else begin
          shadow.write_either(lmem_s_addr(k, 0), 3'd2, sp_log[index].data[31:0]);
        end
      end
    end
    for (int k = 0; k < 48; k++) begin
      definite |= pend_state[k] == 1;
      maybe |= pend_state[k] == 2;
      pend_state[k] = 0;
    end
    // the fabric reset, brought into clk, holds LOST clear for two edges after hresetn rises
    if (!hresetn || hrst_history[2:0] != 3'b111)
      lost_expected = 0;
    else if (hrst_history[5:3] != 3'b111)
      lost_expected = 2;
    else if (definite)
      lost_expected = 1;
    else if (maybe && lost_expected == 0)
      lost_expected = 2;
    badidx_expected = 0;
    overrun_expected = 0;
    overrun_run = 0;
    for (int lane = 0; lane < 3; lane++)
      lane_fault_expected[lane] = 0;
    ctrl_flat_expected = 1'b1;
    tol_expected = TOL_RESET;
    if (busy_q || step_busy) begin
      shadow.forget_region(REGION_IMEM0);
      shadow.forget_region(REGION_IMEM1);
      shadow.forget_region(REGION_VMEM);
    end
    expect_queue.delete();
  endtask

  task automatic on_sp_accept();
    sp_beat_t entry;
    entry.accepted_edge = int'(cycle);
    entry.data = sp_data;
    entry.in_step = 1'b0;
    sp_log.push_back(entry);
    sp_accepted++;
    sp_unresolved = 1'b1;
    if (sp_data[39:32] > 8'd47) begin
      if (reset_near())
        badidx_expected = 2;
      else if (badidx_expected == 0)
        badidx_expected = 1;
    end
  endtask

  // a beat belongs to a step when busy is high in the cycle after its accepting edge
  task automatic resolve_sp();
    int k = int'(sp_log[$].data[39:32]);
    bit [31:0] value = sp_log[$].data[31:0];
    sp_unresolved = 1'b0;
    sp_log[$].in_step = step_busy;
    if (k > 47)
      return;

    // a beat accepted while crst_n was about to fall may be lost
    if (compute_reset_edge >= sp_log[$].accepted_edge) begin
      shadow.write_either(lmem_s_addr(k, step_busy ? 1 : 0), 3'd2, value);
      if (lost_expected == 0 && hresetn && hrst_history[5:0] == 6'h3F)
        lost_expected = 2;
      return;
    end
    if (step_busy) begin
      sp_staged[k] = value;
      pend_state[k] = 1;
      pend_edge[k] = sp_log[$].accepted_edge;
      shadow.write(lmem_s_addr(k, 1), 3'd2, value);
    end else begin
      pend_state[k] = 0;
      shadow.write(lmem_s_addr(k, 0), 3'd2, value);
    end
  endtask

  task automatic monitor_clk_edge();
    bit not_ready = compute_not_ready();
    bit near = reset_near();

    if (!rst_history[1] && rst_history[2])
      on_compute_reset();
    if (!hresetn && hrst_low_clk >= 2)
      lost_expected = 0;

    // nothing is accepted while the logic behind a port is in reset or not ready
    if (not_ready && (sp_ready || vo_valid || step_busy || step_done || step_converged || step_fault))
      check_failed($sformatf("outputs high while the compute domain is in reset or not ready: %b (%s)",
                             {sp_ready, vo_valid, step_busy, step_done, step_converged, step_fault},
                             "sp_ready vo_valid step_busy step_done step_converged step_fault"));

    // steps; a beat accepted at the start edge is resolved after the start
    if (step_busy && !busy_q) begin
      if (!start_q)
        check_failed("step_busy rose without step_start");
      on_step_start();
      if (steps_ended > 0 && step_log[$].end_edge == int'(cycle) - 1)
        chained_starts++;
    end
    if (sp_unresolved)
      resolve_sp();
    if (!step_busy && busy_q)
      on_step_end(near);
    if (step_busy)
      busy_cycles++;
    if (!near) begin
      if (step_done != (busy_q && !step_busy))
        check_failed($sformatf("step_done = %0d with step_busy %0d -> %0d", step_done, busy_q, step_busy));
      if (start_q && !busy_q && !step_busy && rst_history == 16'hFFFF)
        check_failed("step_start high with the block idle and ready, but no step started");
    end
    // sp_ready may follow the start edge by one cycle
    if (step_busy && busy_cycles >= 2 && busy_cycles <= 48 && sp_ready)
      check_failed($sformatf("sp_ready high in cycle %0d of a step (initial pass)", busy_cycles));

    // voltage stream
    if (vo_valid && vo_ready) begin
      if (!step_busy)
        check_failed("voltage beat accepted with step_busy low");
      check_beat(beat_count, vo_data);
      if (beat_count < 48)
        step_beats[beat_count] = vo_data;
      beat_count++;
      beat_edge = int'(cycle);
    end
    if (vo_valid && !step_busy)
      check_failed("vo_valid high outside a step");
    if (vo_valid_q && !vo_ready_q && !near) begin
      if (!vo_valid)
        check_failed("vo_valid fell before its beat was accepted");
      else if (vo_data != vo_data_q)
        check_failed("vo_data changed while waiting for vo_ready");
    end
    if (step_start && vo_valid && !vo_ready && !not_ready) begin
      overrun_run++;
      if (overrun_run >= 2)
        overrun_expected = 1;
      else if (overrun_expected == 0)
        overrun_expected = 2;
    end else begin
      overrun_run = 0;
    end

    // set-point stream
    if (sp_valid && sp_ready)
      on_sp_accept();
  endtask

  always @(posedge clk) begin
    cycle++;
    last_clk_edge = $realtime;
    rst_history = {rst_history[14:0], rst_n};
    hrst_history = {hrst_history[14:0], hresetn};
    rst_low_clk = rst_n ? 0 : rst_low_clk + 1;
    hrst_low_clk = hresetn ? 0 : hrst_low_clk + 1;
    if (checks_on)
      monitor_clk_edge();
    busy_q = step_busy;
    start_q = step_start;
    vo_valid_q = vo_valid;
    vo_ready_q = vo_ready;
    vo_data_q = vo_data;
  end

  // bench actions on the fault expectations
  task automatic fault_cleared(input bit [31:0] data);
    for (int lane = 0; lane < 3; lane++)
      if (data[lane])
        lane_fault_expected[lane] = 0;
    if (data[4])
      badidx_expected = 0;
    if (data[5])
      lost_expected = 0;
    if (data[6])
      overrun_expected = 0;
  endtask

  function automatic bit expect_bit(input byte expected, input bit value);
    return expected == 2 || value == bit'(expected);
  endfunction
