    // set points offered in every cycle across start edges (interface, Set-point stream): a burst that begins
    // before a step's start edge and runs through the start edge, the initial pass and the first iteration,
    // then a second that begins in the output stream and runs across a chained start edge into the next step.
    // k steps by 7, so each k comes back every 48 beats, with an index above 47 among them; every accepted beat
    // goes through the monitor's set-point record, and the results are read from PENDING, FAULT and lmem.
    // A third step copies the staged values, and its last iteration is recomputed with them.
    function bit [63:0] sr_burst_beat(input int index);
      int k = (index * 7) % 48;
      if (index % 13 == 5)
        k = random_range(48, 255);
      return sp_word(k, $urandom);
    endfunction

    task sr_burst(input int count);
      for (int index = 0; index < count; index++)
        sp_send(sr_burst_beat(index));
    endtask

    task stream_rows_sp_burst();
      int base;
      int before_start;
      int started;
      int windows = pr_windows_checked;
      int waited = 0;
      wait_idle();
      sp_wait_sent();
      clk_edge_drive(4);
      sp_gap_max = 0;
      sp_withdraw_percent = 0;

      // first burst: twenty beats before the start edge, the rest through the pass and the first iteration
      base = sp_accepted;
      started = steps_started;
      sr_burst(600);
      while (sp_accepted < base + 20)
        clk_edge_drive();
      step_begin(1'b1);
      before_start = sp_accepted_at_start - base;

      // second burst from the first beat of the output stream, across the chained start of the next step
      while (!vo_valid) begin
        clk_edge_drive();
        waited++;
        if (waited > 30000)
          fail("set-point burst: no voltage beat in the first step");
      end
      sr_burst(600);
      while (steps_started < started + 2) begin
        clk_edge_drive();
        waited++;
        if (waited > 60000)
          fail("set-point burst: the chained step did not start");
      end
      step_request = 1'b0;
      if (chained_starts == 0 || step_log[$].end_edge != step_start_edge)
        check_failed("set-point burst: the second step did not start at the end of the step_done cycle");
      sp_wait_sent();
      wait_idle();
      clk_edge_drive(8);
      note($sformatf("set-point burst: %0d beats over two steps, %0d accepted before the first start edge",
                     sp_accepted - base, before_start));
      check_pending_register();
      check_set_point_memory();
      check_fault_register();
      ahb_write(REG_FAULT, 32'h10);
      check_fault_register();

      // the staged values are copied by the next initial pass and used by its step
      step_begin();
      wait_idle();
      check_last_iteration();
      check_pending_register();
      check_set_point_memory();
      if (pr_windows_checked < windows + 3)
        check_failed($sformatf("set-point burst: sp_ready judged around %0d initial passes, 3 expected",
                               pr_windows_checked - windows));
    endtask

    // a compute reset that takes effect at each edge around lane 0's first failing checksum compare (interface,
    // Resets and FAULT): every step starts flat from the same memories, so the compare comes at the same edge
    // after the start edge as in a first step that runs to its end. step_fault rises only where it was loaded
    // at an edge before the one at which the reset takes effect, and FAULT and step_fault read 0 afterwards.
    task stream_rows_reset_at_compare();
      bit [15:0] addr;
      bit [31:0] clean;
      int column;
      int fault_edge = -1;
      wait_idle();
      for (int lane = 0; lane < 3; lane++)
        if (shadow.lane_checksum_state(lane) != 1)
          fail($sformatf("reset at the compare: lane %0d checksum share does not match its rows", lane));

      // lane 0's share of one column one above its rows' sum in the real part; the first column whose
      // current makes the compare fail
      for (column = 0; column < 48 && fault_edge < 0; column++) begin
        addr = mem_addr(0, 16 * 24 + column / 2, column % 2);
        clean = shadow.get(addr);
        ahb_write(addr, clean + 32'h00010000);
        lane_fault_expected[0] = 2;
        ahb_write(REG_CTRL, 32'h1);
        step_begin();
        while (step_busy && !step_fault)
          clk_edge_drive();
        if (step_fault)
          fault_edge = int'(cycle) - step_start_edge;
        wait_idle();
        check_fault_register();
        if (fault_edge < 0)
          ahb_write(addr, clean);
      end
      if (fault_edge < 0)
        fail("reset at the compare: no column of lane 0 gives a checksum fault");
      column--;
      note($sformatf("reset at the compare: column %0d, step_fault loaded at edge %0d after the start edge", column,
                     fault_edge));
      lane_fault_expected[0] = 1;
      reg_check(REG_FAULT, 32'h1, 32'h7);

      // the reset takes effect at edge fault_edge + offset after the start edge: rst_n falls in the middle of
      // the cycle two edges before it
      for (int offset = -3; offset <= 1; offset++) begin
        int target;
        bit seen = 1'b0;
        bit expected = offset >= 1;
        realtime at;
        ahb_write(REG_FAULT, 32'h7);
        lane_fault_expected[0] = 0;
        ahb_write(REG_CTRL, 32'h1);
        step_begin();
        target = step_start_edge + fault_edge + offset;
        at = last_clk_edge + real'(target - 2 - int'(cycle)) * clk_period_ns + 0.5 * clk_period_ns;
        request_compute_reset(at);
        while (rst_n) begin
          clk_edge_drive();
          seen |= step_fault;
        end
        repeat (3) begin
          clk_edge_drive();
          seen |= step_fault;
        end
        if (int'(cycle) - 3 != target - 1)
          check_failed($sformatf("reset at the compare: rst_n fell before edge %0d, planned %0d", cycle - 3,
                                 target - 1));
        if (step_fault)
          check_failed("step_fault high after the compute reset took effect");
        if (seen != expected)
          check_failed($sformatf("reset at edge %0d from the fault's: step_fault seen %0d, expected %0d", offset,
                                 seen, expected));
        wait_resets();
        wait_ahb_ready();
        check_compute_reset_values();
      end

      // the share restored: a flat step without a fault
      ahb_write(addr, clean);
      lane_fault_expected[0] = 0;
      ahb_write(REG_CTRL, 32'h1);
      step_begin();
      wait_idle();
      check_fault_register();
      if (step_fault)
        check_failed("step_fault high after a step with the share restored");
    endtask

    // checksum rows at the rails (specification, Row finalise and Checksum row): with Z zero but for column 47,
    // whose current is (32767, 0), each data row of a lane adds half a unit of V and stays in range, while the
    // lane's checksum row, the sum of 16 (lane 2: 15) such rows, lies far beyond the rails. Lane 0's checksum row
    // is above the real rail, lane 1's below the imaginary one and lane 2's below the real one. The checksum
    // compares agree, no data row is clamped, so no beat carries the saturation flag and STATUS.SATURATED is 0.
    task stream_rows_checksum_rails();
      ahb_op_t ops [$];
      ahb_result_t results [$];
      bit [31:0] row_z [3] = '{{16'sd512, 16'sd0}, {16'sd0, -16'sd512}, {-16'sd512, 16'sd0}};
      wait_idle();
      for (int lane = 0; lane < 3; lane++) begin
        bit [15:0] sum_re = 16'h0;
        bit [15:0] sum_im = 16'h0;
        for (int j = 0; j < 16; j++) begin
          bit [31:0] z = (lane == 2 && j == 15) ? 32'h0 : row_z[lane];
          ops.push_back(ahb_op(1'b1, mem_addr(lane, j * 24 + 23, 1), 3'd2, z));
          ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, 3 * j + lane, 1), 3'd2,
                               (lane == 2 && j == 15) ? 32'h40000000 : 32'h0));
          sum_re += z[31:16];
          sum_im += z[15:0];
        end
        ops.push_back(ahb_op(1'b1, mem_addr(lane, 16 * 24 + 23, 1), 3'd2, {sum_re, sum_im}));
      end
      ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, 47, 0), 3'd2, 32'h7FFF0000));
      ops.push_back(ahb_op(1'b1, lmem_s_addr(47, 0), 3'd2, 32'h0));
      ahb_exec(ops, results);
      foreach (ops[index])
        ahb_judge(ops[index], results[index], 1'b0, 1'b0);
      for (int lane = 0; lane < 3; lane++) begin
        if (shadow.lane_checksum_state(lane) != 1)
          fail($sformatf("checksum rails: lane %0d share does not match its rows", lane));
        for (int word = 0; word < 408; word++)
          if (!shadow.is_known(mem_addr(lane, word, 0)) || !shadow.is_known(mem_addr(lane, word, 1)) ||
              shadow.get(mem_addr(lane, word, 0)) != 32'h0 ||
              (shadow.get(mem_addr(lane, word, 1)) != 32'h0 && word % 24 != 23))
            fail($sformatf("checksum rails: Z word %0d of lane %0d is not zero or not known", word, lane));
      end
      lane_fault_expected = '{0, 0, 0};
      ahb_write(REG_FAULT, 32'h7);
      ahb_write(REG_CTRL, 32'h1);
      ahb_write(REG_TOL, 32'h10);
      step_begin();
      wait_idle();
      check_last_iteration();
      check_fault_register();
      if (step_log[$].saturated)
        check_failed("checksum rails: a voltage beat carries the saturation flag");
      if (step_beats[0][15:0] != 16'h0 || step_beats[1][31:16] != 16'h0 || step_beats[1][15:0] != 16'hC000 ||
          step_beats[2][31:16] != 16'hC000 || step_beats[2][15:0] != 16'h0 || step_beats[0][31:16] != 16'h4000)
        check_failed($sformatf("checksum rails: rows 0 to 2 give 0x%08h 0x%08h 0x%08h", step_beats[0][31:0],
                               step_beats[1][31:0], step_beats[2][31:0]));
      reg_check(REG_STATUS, 32'h0, 32'h5);
    endtask
