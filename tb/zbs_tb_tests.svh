    function bit compute_reset_touches(input ahb_result_t result);
      if (!rst_n && rst_fall_time <= result.end_time)
        return 1'b1;
      return rst_fall_time <= result.end_time && rst_rise_time + READY_NS >= result.address_time;
    endfunction

    function bit compute_reset_deep(input ahb_result_t result);
      return rst_fall_time + DEEP_RESET_NS <= result.address_time &&
             (rst_rise_time < rst_fall_time || rst_rise_time >= result.end_time);
    endfunction

    function bit fabric_reset_touches(input ahb_result_t result);
      return hrst_fall_time <= result.end_time && hrst_rise_time + READY_NS >= result.address_time;
    endfunction

    function bit [15:0] scratch_addr();
      if ($urandom_range(1, 0))
        return mem_addr(REGION_LMEM, SCRATCH_LMEM + random_range(0, 15), random_range(0, 1));
      return mem_addr(random_range(0, 2), SCRATCH_ZMEM + random_range(0, 7), random_range(0, 1));
    endfunction

    // one access judged against the resets around it; an ERROR write may have landed only when allowed
    task ahb_judge(input ahb_op_t op, input ahb_result_t result, input bit allow_error,
                   input bit require_error, input bit error_may_write = 1'b1);
      string message;
      if (!op.sel || !op.trans[1])
        return;
      if (result.aborted) begin
        if (op.write && !ahb_format_error(op.addr, op.size))
          shadow.write_either(op.addr, op.size, op.wdata);
        return;
      end
      if (ahb_format_error(op.addr, op.size) || require_error) begin
        if (!result.error)
          check_failed($sformatf("AHB %s 0x%04h: OKAY, expected ERROR", op.write ? "write" : "read", op.addr));
        return;
      end
      if (result.error) begin
        if (!allow_error)
          check_failed($sformatf("AHB %s 0x%04h: ERROR with no reset near", op.write ? "write" : "read", op.addr));
        else if (op.write && error_may_write)
          shadow.write_either(op.addr, op.size, op.wdata);
        return;
      end
      if (op.write)
        note_write(op.addr, op.size, op.wdata);
      else if (mem_region(op.addr) >= 0 && !shadow.check(op.addr & ~16'h3, 3'd2, result.rdata, message))
        check_failed(message);
      else if (op.addr == REG_ID && result.rdata != ID_VALUE)
        check_failed($sformatf("ID reads 0x%08h", result.rdata));
      else if (op.addr == REG_TOL && result.rdata != {16'h0, tol_expected})
        check_failed($sformatf("TOL reads 0x%08h, expected 0x%04h", result.rdata, tol_expected));
    endtask

    // random traffic on ID, STATUS and scratch words; memory is ERROR while a step runs
    task ahb_traffic();
      while (!traffic_stop) begin
        ahb_op_t ops [$];
        ahb_result_t results [$];
        int started;
        int ended;
        bit busy_at_start;
        if (!hresetn) begin
          hclk_edge_drive();
          continue;
        end
        repeat (random_range(1, 3)) begin
          case (random_range(0, 5))
            0: ops.push_back(ahb_op(1'b0, REG_ID, 3'd2, $urandom));
            1: ops.push_back(ahb_op(1'b0, REG_STATUS, 3'd2, $urandom));
            2: ops.push_back(ahb_op(1'b1, scratch_addr(), 3'd2, $urandom));
            3: ops.push_back(ahb_op(1'b0, scratch_addr(), 3'd2, $urandom));
            4: ops.push_back(ahb_idle_op(1'b1, TRANS_IDLE));
            default: begin
              ahb_op_t other = ahb_op(1'($urandom), 16'($urandom), 3'd2, $urandom);
              other.sel = 1'b0;
              other.other_waits = random_range(0, 3);
              ops.push_back(other);
            end
          endcase
        end
        started = steps_started;
        ended = steps_ended;
        busy_at_start = step_busy || step_start;
        ahb_exec(ops, results);
        foreach (ops[index]) begin
          bit near = compute_reset_touches(results[index]) || fabric_reset_touches(results[index]);
          bit memory = mem_region(ops[index].addr) >= 0;
          bit busy_throughout = busy_at_start && steps_started == started && steps_ended == ended && step_busy;
          bit idle_throughout = !busy_at_start && steps_started == started && !step_busy;
          if (memory && busy_throughout)
            ahb_judge(ops[index], results[index], 1'b1, !near, 1'b0);
          else if (memory && !idle_throughout)
            ahb_judge(ops[index], results[index], 1'b1, 1'b0, near);
          else
            ahb_judge(ops[index], results[index], near, compute_reset_deep(results[index]));
        end
      end
    endtask

    task check_compute_reset_values();
      reg_check(REG_CTRL, 32'h1);
      reg_check(REG_TOL, {16'h0, TOL_RESET});
      reg_check(REG_STATUS, 32'h0);
      reg_check(REG_STEP_CYCLES, 32'h0);
      reg_check(REG_ITER_CYCLES, 32'h0);
      reg_check(REG_ITERATIONS, 32'h0);
      reg_check(REG_LOAD_CYCLES, 32'h0);
      check_fault_register();
      check_pending_register();
    endtask

    task check_memory_sample(input int z_words);
      for (int lane = 0; lane < 3; lane++)
        for (int index = 0; index < z_words; index++)
          mem_check(mem_addr(lane, random_range(0, 407), random_range(0, 1)));
      for (int k = 0; k < 48; k++) begin
        mem_check(mem_addr(REGION_LMEM, k, 0));
        mem_check(mem_addr(REGION_LMEM, k, 1));
        mem_check(lmem_s_addr(k, 0));
        mem_check(mem_addr(REGION_VMEM, k, 0));
      end
    endtask

    task sustained_figures();
      $display("FIGURE cycles_per_iteration %0d", figure_iteration);
      $display("FIGURE load_update_cycles %0d", figure_load);
      $display("FIGURE step_cycles %0d", figure_step);
      if (figure_iteration > 900)
        check_failed($sformatf("%0d cycles per iteration, limit 900", figure_iteration));
      if (figure_load > 22)
        check_failed($sformatf("load update takes %0d cycles, limit 22", figure_load));
      if (figure_step > 6000)
        check_failed($sformatf("a step takes %0d cycles, limit 6000", figure_step));
    endtask

    // sustained back-to-back steps with vo_ready high
    task test_workload();
      int capped = 0;
      power_up();
      load_case("workload");
      case_load_memories();
      vo_mode = VO_ALWAYS;
      collect_figures = 1'b1;
      run_case(1'b1);
      foreach (records[r])
        if (records[r].is_step && records[r].iterations == 6)
          capped++;
      note($sformatf("%0d steps, %0d chained, %0d at the iteration cap", figure_steps, chained_starts, capped));
      if (figure_steps < 4)
        check_failed($sformatf("sustained run of %0d steps, at least 4 needed", figure_steps));
      if (chained_starts != figure_steps - 1)
        check_failed($sformatf("%0d of %0d steps started back to back", chained_starts, figure_steps - 1));
      if (capped == 0)
        check_failed("no step of the sustained run reaches the iteration cap");
      sustained_figures();
    endtask

    task test_smoke();
      power_up();
      load_case("smoke");
      case_load_memories();
      run_case(1'b0);
    endtask

    task test_converge();
      bit below_cap = 1'b0;
      power_up();
      load_case("converge");
      case_load_memories();
      run_case(1'b0);
      foreach (records[r])
        below_cap |= records[r].is_step && records[r].converged && records[r].iterations < 6;
      if (!below_cap)
        check_failed("case converge has no step that converges below the cap");
      flat_after_compute_reset();
    endtask

    // images of the bench's own, checked by recomputing the last iteration. With Z zero every V is its V0,
    // here with |V|^2 led by each bit position from 0 to 31, and zero. Then, in each lane, four rows driven to
    // the four rails by one large current (column 47) and two rows just inside them.
    task own_images();
      ahb_op_t ops [$];
      ahb_result_t results [$];
      bit [15:0] rail_z [4] = '{16'h7FFF, 16'h8000, 16'h7FFF, 16'h8000};
      for (int lane = 0; lane < 3; lane++)
        for (int word = 0; word < 408; word++)
          for (int half = 0; half < 2; half++)
            ops.push_back(ahb_op(1'b1, mem_addr(lane, word, half), 3'd2, 32'h0));
      for (int k = 0; k < 48; k++) begin
        bit [15:0] part = k < 31 ? 16'(1 << (k / 2)) : 16'h8000;
        bit [31:0] v0 = k % 2 ? {part, part} : {k == 30 ? 16'h8000 : part, 16'h0};
        if (k == 32)
          v0 = 32'h0;
        else if (k > 32)
          v0 = $urandom;
        ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, k, 1), 3'd2, v0));
        ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, k, 0), 3'd2, $urandom));
        ops.push_back(ahb_op(1'b1, lmem_s_addr(k, 0), 3'd2, $urandom));
      end
      ahb_exec(ops, results);
      foreach (ops[index])
        ahb_judge(ops[index], results[index], 1'b0, 1'b0);
      lane_fault_expected = '{0, 0, 0};
      ahb_write(REG_CTRL, 32'h1);
      ahb_write(REG_TOL, 32'h10);
      step_begin();
      wait_idle();
      check_last_iteration();
      check_fault_register();
      own_convergence();

      // column 47 carries I = (32767, 0): V0 = 1.0, Y = 8.0, S = 0
      ops.delete();
      ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, 47, 1), 3'd2, 32'h40000000));
      ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, 47, 0), 3'd2, 32'h7FFF0000));
      ops.push_back(ahb_op(1'b1, lmem_s_addr(47, 0), 3'd2, 32'h0));
      for (int lane = 0; lane < 3; lane++) begin
        for (int j = 0; j < 4; j++)
          ops.push_back(ahb_op(1'b1, mem_addr(lane, j * 24 + 23, 1), 3'd2,
                               j < 2 ? {rail_z[j], 16'h0} : {16'h0, rail_z[j]}));
        ops.push_back(ahb_op(1'b1, mem_addr(lane, 16 * 24 + 23, 1), 3'd2, 32'hFFFFFFFF));
        ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, 12 + lane, 1), 3'd2,
                             {16'(32767 - random_range(0, 2000)), 16'(-32768 + random_range(0, 2000))}));
        ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, 15 + lane, 1), 3'd2,
                             {16'(-32768 + random_range(0, 2000)), 16'(32767 - random_range(0, 2000))}));
      end
      ahb_exec(ops, results);
      foreach (ops[index])
        ahb_judge(ops[index], results[index], 1'b0, 1'b0);
      ahb_write(REG_CTRL, 32'h1);
      step_begin();
      wait_idle();
      check_last_iteration();
      check_fault_register();
      reg_check(REG_STATUS, 32'h4, 32'h4);
    endtask

    // convergence at the tolerance. Column 46 carries I = (1024, 0) (V0 = 1.0, Y = 0.25, S = 0), so a row with
    // V0 = 0 and one Z entry in that column changes by exactly that entry in the first iteration and not after.
    // TOL equal to the change converges in one iteration, one below it in two.
    task own_convergence();
      bit [31:0] entries [3] = '{{-16'sd12, 16'sd3}, {16'sd2, -16'sd12}, {-16'sd8197, 16'sd0}};
      int changes [3] = '{12, 12, 8197};
      ahb_write(mem_addr(REGION_LMEM, 46, 1), 32'h40000000);
      ahb_write(mem_addr(REGION_LMEM, 46, 0), 32'h04000000);
      ahb_write(lmem_s_addr(46, 0), 32'h0);
      for (int row = 0; row < 3; row++) begin
        bit [15:0] z_addr = mem_addr(row, 23, 0);
        bit [15:0] share_addr = mem_addr(row, 16 * 24 + 23, 0);
        ahb_write(z_addr, entries[row]);
        ahb_write(share_addr, entries[row]);
        ahb_write(mem_addr(REGION_LMEM, row, 1), 32'h0);
        for (int below = 0; below < 2; below++) begin
          ahb_write(REG_CTRL, 32'h1);
          ahb_write(REG_TOL, 32'(changes[row] - below));
          step_begin();
          wait_idle();
          if (int'(step_log[$].flags[5:2]) != 1 + below)
            check_failed($sformatf("change of %0d in row %0d with TOL %0d: %0d iterations, expected %0d",
                                   changes[row], row, changes[row] - below, step_log[$].flags[5:2], 1 + below));
          check_last_iteration();
        end
        ahb_write(z_addr, 32'h0);
        ahb_write(share_addr, 32'h0);
      end
      check_fault_register();
    endtask

    task test_saturate();
      bit saturated = 1'b0;
      bit zero = 1'b0;
      power_up();
      load_case("saturate");
      case_load_memories();
      vo_mode = VO_RANDOM;
      run_case(1'b0);
      foreach (records[r]) begin
        if (records[r].is_step) begin
          saturated |= records[r].saturated;
          for (int k = 0; k < 48; k++)
            zero |= case_steps[records[r].beats_index + k][31:0] == 32'h0;
        end
      end
      if (!saturated || !zero)
        check_failed("case saturate has no saturated step or no zero voltage");
      reg_check(REG_STATUS, 32'h4, 32'h4);
      own_images();
      stream_rows_checksum_rails();
      lf_saturation_flags();
    endtask

    // the bench's own injection: one entry changed, one step, the lane's bit, then write one to clear
    task inject_fault(input int lane, input bit [15:0] addr, input bit [31:0] corrupted);
      bit [31:0] clean = shadow.get(addr);
      step_log_t entry;
      if (!shadow.is_known(addr))
        fail($sformatf("fault injection: 0x%04h not known", addr));
      ahb_write(addr, corrupted);
      for (int other = 0; other < 3; other++)
        lane_fault_expected[other] = shadow.lane_checksum_state(other) == 1 ? 0 : 2;
      ahb_write(REG_TOL, 32'h10);
      step_begin();
      step_wait_end();
      entry = step_log[$];
      wait_idle();
      if (!entry.fault)
        check_failed($sformatf("no step_fault after changing 0x%04h in lane %0d to 0x%08h", addr, lane, corrupted));
      lane_fault_expected[lane] = 1;
      check_fault_register();
      ahb_write(addr, clean);

      ahb_write(REG_FAULT, 32'h0);
      ahb_write(REG_FAULT, 32'h7 & ~(32'h1 << lane));
      reg_check(REG_FAULT, 32'h1 << lane, 32'h7);
      if (!step_fault)
        check_failed("step_fault fell when other lanes' bits were written");
      ahb_write(REG_FAULT, 32'h1 << lane);
      check_fault_register();
      clk_edge_drive(2);
      if (step_fault)
        check_failed("step_fault still high after FAULT was cleared");
    endtask

    // the current that the next step's first iteration uses: the last step's last iteration wrote it
    task next_current(input int column, output bit [15:0] re, output bit [15:0] im);
      bit [31:0] value;
      int region = step_log[$].flags[2] ? REGION_IMEM1 : REGION_IMEM0;
      ahb_read(mem_addr(region, column / 2, column % 2), value);
      re = value[31:16];
      im = value[15:0];
    endtask

    task test_fault();
      int column = -1;
      longint best = 0;
      bit [15:0] re;
      bit [15:0] im;
      power_up();
      load_case("fault");
      case_load_memories();
      run_case(1'b0);
      for (int lane = 0; lane < 3; lane++)
        if (shadow.lane_checksum_state(lane) != 1)
          check_failed($sformatf("lane %0d checksum share does not match its rows after the case", lane));

      // a column whose next current has a large |I|^2 that is not a multiple of 2^16
      for (int k = 0; k < 48; k++) begin
        longint size;
        next_current(k, re, im);
        size = longint'($signed(re)) ** 2 + longint'($signed(im)) ** 2;
        if (size > best && size % 65536 != 0) begin
          best = size;
          column = k;
        end
      end
      if (column < 0)
        fail("fault injection: no usable current");
      note($sformatf("fault injection in column %0d", column));

      // a share entry changed by (Ir, -Ii) moves only the real part of the lane's checksum row, and one changed
      // by (Ii, Ir) only the imaginary part, so each compare must see a fault alone. The share leaves V as it
      // is, so every such step converges in its first iteration.
      for (int lane = 0; lane < 3; lane++) begin
        bit [15:0] addr = mem_addr(lane, 16 * 24 + column / 2, column % 2);
        bit [31:0] share = shadow.get(addr);
        next_current(column, re, im);
        inject_fault(lane, addr, {share[31:16] + re, share[15:0] - im});
        next_current(column, re, im);
        inject_fault(lane, addr, {share[31:16] + im, share[15:0] + re});
      end

      // a Z entry's lowest bit, which also changes that row's voltages
      for (int lane = 0; lane < 3; lane++) begin
        bit [15:0] addr = mem_addr(lane, random_range(0, 15) * 24 + column / 2, column % 2);
        inject_fault(lane, addr, shadow.get(addr) ^ 32'h1);
      end
      stream_rows_reset_at_compare();
    endtask

    task test_setpoints();
      power_up();
      load_case("setpoints");
      case_load_memories();
      sp_gap_max = 2;
      run_case(1'b0, 1'b1, 0, 1'b1);
      if (lost_expected != 1)
        check_failed("case setpoints did not leave set points pending at its compute reset");

      // write one to clear LOST, then BADIDX set again by indices whose low six bits name a bus-phase
      ahb_write(REG_FAULT, 32'h20);
      check_fault_register();
      for (int index = 0; index < 8; index++)
        sp_send(sp_word(random_range(0, 47) | ALIAS_BITS[index % 4], $urandom));
      sp_wait_sent();
      clk_edge_drive(4);
      check_fault_register();
      ahb_write(REG_FAULT, 32'h10);
      check_fault_register();
      check_pending_register();
      check_set_point_memory();

      // every pending bit: during a step each k gets a random S and then the S in force; the next step copies
      step_begin();
      for (int k = 0; k < 48; k++) begin
        sp_send(sp_word(k, $urandom));
        sp_send(sp_word(k, shadow.get(lmem_s_addr(k, 0))));
      end
      sp_wait_sent();
      wait_idle();
      check_pending_register();
      check_set_point_memory();
      step_begin();
      wait_idle();
      check_pending_register();
      check_set_point_memory();
      pending_copy_patterns();
      stream_rows_sp_burst();
      lf_start_race();
    endtask

    // restore the state a case starts from: compute reset, FAULT cleared, S as initialised
    task restart_case();
      compute_reset_pulse();
      wait_ahb_ready();
      ahb_write(REG_FAULT, 32'h77);
      for (int index = 0; index < case_init_count; index++) begin
        bit [15:0] addr = case_init[index][47:32];
        if (mem_region(addr) == REGION_LMEM && addr >= lmem_s_addr(0, 0) && addr < lmem_s_addr(48, 0) && !addr[2])
          sp_send(sp_word((int'(addr) - int'(lmem_s_addr(0, 0))) / 8, case_init[index][31:0]));
      end
      sp_wait_sent();
      clk_edge_drive(8);
    endtask

    task test_backpressure();
      power_up();
      load_case("converge");
      case_load_memories();

      // random vo_ready, set points with gaps and withdrawn while held off, steps back to back
      vo_mode = VO_RANDOM;
      sp_gap_max = 3;
      sp_withdraw_percent = 30;
      run_case(1'b1, 1'b0, 40);
      check_fault_register();
      ahb_write(REG_FAULT, 32'h40);
      check_fault_register();
      check_set_point_memory();

      // long holds, one late in every stream with step_start already high: OVERRUN, and the next step waits
      restart_case();
      sp_gap_max = 0;
      sp_withdraw_percent = 0;
      vo_mode = VO_HOLDS;
      vo_hold_beat = 44;
      vo_hold_cycles = 300;
      run_case(1'b1, 1'b0, 40);
      if (overrun_expected != 1)
        check_failed("no step_start was seen while the output stream was held");
      check_fault_register();
      ahb_write(REG_FAULT, 32'h40);
      check_fault_register();
      check_set_point_memory();
      vo_hold_beat = -1;
      vo_mode = VO_ALWAYS;
    endtask

    // ahb: register map, memory regions, errors, pipelined transfers, memory closed during a step
    task test_ahb();
      bit [15:0] unmapped [$];
      bit [15:0] read_only [$];
      bit [31:0] value;
      ahb_op_t ops [$];
      ahb_result_t results [$];
      bit [15:0] pool [$];
      int started;
      power_up();

      // reset values
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_CTRL, 32'h1);
      reg_check(REG_TOL, {16'h0, TOL_RESET});
      reg_check(REG_STATUS, 32'h0);
      reg_check(REG_FAULT, 32'h0);
      reg_check(REG_STEP_CYCLES, 32'h0);
      reg_check(REG_ITER_CYCLES, 32'h0);
      reg_check(REG_ITERATIONS, 32'h0);
      reg_check(REG_LOAD_CYCLES, 32'h0);
      reg_check(REG_PENDING0, 32'h0);
      reg_check(REG_PENDING1, 32'h0);

      // unused register addresses read zero and ignore writes
      unmapped = '{16'h02C, 16'h030, 16'h0FC, 16'h100, 16'h400, 16'h800, 16'hFFC};
      repeat (4) unmapped.push_back(16'(random_range(11, 1023) * 4));
      foreach (unmapped[index]) begin
        ahb_write(unmapped[index], $urandom);
        reg_check(unmapped[index], 32'h0);
      end

      // access types
      read_only = '{REG_ID, REG_STATUS, REG_STEP_CYCLES, REG_ITER_CYCLES, REG_ITERATIONS, REG_LOAD_CYCLES,
                    REG_PENDING0, REG_PENDING1};
      foreach (read_only[index])
        ahb_write(read_only[index], 32'hFFFFFFFF);
      reg_check(REG_ID, ID_VALUE);
      for (int index = 1; index < read_only.size(); index++)
        reg_check(read_only[index], 32'h0);
      ahb_write(REG_CTRL, 32'h0);
      reg_check(REG_CTRL, 32'h0);
      ahb_write(REG_CTRL, 32'hFFFFFFFE);
      reg_check(REG_CTRL, 32'h0);
      ahb_write(REG_CTRL, 32'hFFFFFFFF);
      reg_check(REG_CTRL, 32'h1);
      ahb_write(REG_TOL, 32'hFFFFFFFF);
      reg_check(REG_TOL, 32'h0000FFFF);
      ahb_write(REG_TOL, 32'hA5A51234);
      reg_check(REG_TOL, 32'h00001234);
      ahb_write(REG_FAULT, 32'hFFFFFFFF);
      reg_check(REG_FAULT, 32'h0);

      // register region takes words only; sizes above a word and unmapped addresses are errors
      ahb_expect_error(1'b1, REG_TOL, 3'd0, 32'hFFFFFFFF);
      ahb_expect_error(1'b1, REG_TOL + 2, 3'd1, 32'hFFFFFFFF);
      ahb_expect_error(1'b0, REG_ID, 3'd0);
      ahb_expect_error(1'b0, REG_ID + 1, 3'd0);
      ahb_expect_error(1'b0, REG_ID, 3'd1);
      for (int size = 3; size < 8; size++) begin
        ahb_expect_error(1'b1, REG_TOL, 3'(size), 32'h0);
        ahb_expect_error(1'b0, REG_ID, 3'(size));
        ahb_expect_error(1'b1, 16'h6008, 3'(size), $urandom);
        ahb_expect_error(1'b0, 16'h1000, 3'(size));
      end
      reg_check(REG_TOL, 32'h00001234);
      unmapped = '{16'h4200, 16'h43FC, 16'h4600, 16'h4FFC, 16'h5200, 16'h5FFC, 16'h6800, 16'h7000, 16'h8000,
                   16'hC000, 16'hFFFC};
      foreach (unmapped[index]) begin
        ahb_expect_error(1'b1, unmapped[index], 3'd2, $urandom);
        ahb_expect_error(1'b0, unmapped[index], 3'd2);
        ahb_expect_error(1'b0, unmapped[index] + 16'(random_range(0, 3)), 3'd0);
      end

      // every region: walking word addresses, upper half first so that a stray write to it shows, then read back
      for (int region = 0; region < 7; region++) begin
        int words [$];
        words.push_back(0);
        for (int bit_index = 0; (1 << bit_index) < REGION_WORDS[region]; bit_index++)
          words.push_back(1 << bit_index);
        words.push_back(REGION_WORDS[region] - 1);
        words.push_back(random_range(0, REGION_WORDS[region] - 1));
        ops.delete();
        foreach (words[index])
          for (int half = 1; half >= 0; half--)
            ops.push_back(ahb_op(1'b1, mem_addr(region, words[index], half), 3'd2, $urandom));
        ahb_exec(ops, results);
        foreach (ops[index])
          ahb_judge(ops[index], results[index], 1'b0, 1'b0);
        foreach (ops[index])
          mem_check(ops[index].addr);
      end

      // byte and half-word writes and reads, the other half of the word watched
      for (int region = 0; region < 7; region++) begin
        for (int round = 0; round < 2; round++) begin
          bit [15:0] addr = mem_addr(region, random_range(0, REGION_WORDS[region] - 1), round);
          ahb_write(addr, $urandom);
          ahb_write(addr ^ 16'h4, $urandom);
          for (int lane = 0; lane < 4; lane++)
            ahb_write(addr + 16'(lane), $urandom, 3'd0);
          mem_check(addr);
          mem_check(addr ^ 16'h4);
          for (int half = 0; half < 2; half++)
            ahb_write(addr + 16'(2 * half), $urandom, 3'd1);
          mem_check(addr);
          mem_check(addr ^ 16'h4);
          for (int lane = 0; lane < 4; lane++)
            ahb_read(addr + 16'(lane), value, 3'd0);
          for (int half = 0; half < 2; half++)
            ahb_read(addr + 16'(2 * half), value, 3'd1);

          // misaligned: nothing written
          ahb_expect_error(1'b1, addr + 16'h1, 3'd1, $urandom);
          ahb_expect_error(1'b1, addr + 16'h3, 3'd1, $urandom);
          ahb_expect_error(1'b1, addr + 16'(random_range(1, 3)), 3'd2, $urandom);
          ahb_expect_error(1'b0, addr + 16'h2, 3'd2);
          mem_check(addr);
        end
      end

      // set-point writes take the lmem port first, and AHB accesses to lmem wait for them
      sp_gap_max = 2;
      for (int round = 0; round < 4; round++)
        for (int k = 0; k < 48; k++)
          sp_send(sp_word(k, $urandom));
      ops.delete();
      repeat (80) begin
        bit [15:0] addr = random_range(0, 1) ? mem_addr(REGION_LMEM, random_range(0, 47), random_range(0, 1))
                                             : mem_addr(REGION_LMEM, random_range(112, 255), random_range(0, 1));
        ops.push_back(ahb_op(1'($urandom), addr + 16'(random_range(0, 1) * 2), 3'(random_range(0, 2)), $urandom));
      end
      ahb_exec(ops, results);
      foreach (ops[index])
        ahb_judge(ops[index], results[index], 1'b0, 1'b0);
      sp_wait_sent();
      sp_gap_max = 0;
      clk_edge_drive(8);
      check_set_point_memory();
      foreach (ops[index])
        mem_check(ops[index].addr & ~16'h3);

      // pipelined transfers: mixed sizes, errors, IDLE and BUSY, another slave with wait states
      repeat (24) pool.push_back(mem_addr(random_range(0, 6), random_range(0, 63), random_range(0, 1)));
      repeat (3) begin
        ops.delete();
        repeat (100) begin
          int choice = random_range(0, 11);
          bit [15:0] addr = pool[random_range(0, pool.size() - 1)];
          case (choice)
            0, 1, 2: ops.push_back(ahb_op(1'b1, addr, 3'd2, $urandom));
            3, 4: ops.push_back(ahb_op(1'b0, addr, 3'd2, $urandom));
            5: ops.push_back(ahb_op(1'($urandom), addr + 16'(random_range(0, 3)), 3'd0, $urandom));
            6: ops.push_back(ahb_op(1'($urandom), addr + 16'(2 * random_range(0, 1)), 3'd1, $urandom));
            7: ops.push_back(ahb_op(1'($urandom), random_range(0, 1) ? REG_TOL : REG_ID, 3'd2, $urandom));
            8: ops.push_back(ahb_op(1'($urandom), addr + 16'(random_range(1, 3)), 3'(random_range(1, 7)), $urandom));
            9: ops.push_back(ahb_idle_op(1'b1, random_range(0, 1) ? TRANS_BUSY : TRANS_IDLE));
            10: ops.push_back(ahb_op(1'($urandom), unmapped[random_range(0, unmapped.size() - 1)], 3'd2, $urandom));
            default: begin
              ahb_op_t other = ahb_op(1'($urandom), addr, 3'd2, $urandom);
              other.sel = 1'b0;
              other.other_waits = random_range(0, 3);
              ops.push_back(other);
            end
          endcase
          if (ops[$].sel && ops[$].addr == REG_TOL && ops[$].write)
            ops[$].wdata = {16'($urandom), 16'($urandom)};
        end
        ahb_exec(ops, results);
        foreach (ops[index])
          ahb_judge(ops[index], results[index], 1'b0, 1'b0);
      end
      ahb_write(REG_TOL, 32'h0);

      // during a step memory answers ERROR and nothing changes; registers stay open
      for (int lane = 0; lane < 3; lane++)
        lane_fault_expected[lane] = 2;
      started = steps_ended;
      step_begin();
      clk_edge_drive(8);
      ops.delete();
      for (int region = 0; region < 7; region++) begin
        bit [15:0] addr = mem_addr(region, random_range(0, REGION_WORDS[region] - 1), random_range(0, 1));
        ops.push_back(ahb_op(1'b1, addr, 3'(random_range(0, 2)), $urandom));
        ops.push_back(ahb_op(1'b0, addr, 3'd2, $urandom));
        ops.push_back(ahb_op(1'b0, REG_STATUS, 3'd2, $urandom));
      end
      ops.push_back(ahb_op(1'b0, REG_ID, 3'd2, $urandom));
      ops.push_back(ahb_op(1'b1, REG_TOL, 3'd2, 32'h0));
      ops.push_back(ahb_op(1'b0, REG_TOL, 3'd2, $urandom));
      ahb_exec(ops, results);
      if (steps_ended != started || !step_busy)
        fail("the step ended before the accesses made during it");
      foreach (ops[index]) begin
        if (mem_region(ops[index].addr) >= 0) begin
          if (!results[index].error)
            check_failed($sformatf("AHB %s 0x%04h during a step: OKAY, expected ERROR",
                                   ops[index].write ? "write" : "read", ops[index].addr));
        end else if (ops[index].addr == REG_STATUS) begin
          if (results[index].error || !results[index].rdata[0])
            check_failed($sformatf("STATUS during a step: 0x%08h, error %0d", results[index].rdata,
                                   results[index].error));
        end else begin
          ahb_judge(ops[index], results[index], 1'b0, 1'b0);
        end
      end
      ahb_through_step();
      foreach (ops[index])
        if (mem_region(ops[index].addr) >= 0)
          mem_check(ops[index].addr & ~16'h3);
      check_schedule_counters();
      check_fault_register();
    endtask

    // lmem scratch words written and read, with a word of another memory, until the step ends: each access
    // made while the step runs answers ERROR and changes nothing, and neither an iteration nor a load update
    // waits for one (the caller checks ITER_CYCLES and LOAD_CYCLES against the schedule)
    task ahb_through_step();
      bit [15:0] written [$];
      int in_step = 0;
      while (step_busy) begin
        ahb_op_t ops [$];
        ahb_result_t results [$];
        int started = steps_started;
        int ended = steps_ended;
        bit [15:0] lmem = mem_addr(REGION_LMEM, SCRATCH_LMEM + random_range(0, 15), random_range(0, 1));
        bit [15:0] other = mem_addr(random_range(0, 5), random_range(0, 63), random_range(0, 1));
        ops.push_back(ahb_op(1'b1, lmem, 3'(random_range(0, 2)), $urandom));
        ops.push_back(ahb_op(1'b0, lmem, 3'd2, $urandom));
        ops.push_back(ahb_op(1'b0, other, 3'd2, $urandom));
        ops.push_back(ahb_op(1'b1, mem_addr(REGION_LMEM, SCRATCH_LMEM + random_range(0, 15), random_range(0, 1)),
                             3'd2, $urandom));
        ahb_exec(ops, results);
        foreach (ops[index]) begin
          bit busy_all_along = steps_started == started && steps_ended == ended && step_busy;
          ahb_judge(ops[index], results[index], 1'b1, busy_all_along, 1'b0);
          if (busy_all_along)
            in_step++;
          if (ops[index].write)
            written.push_back(ops[index].addr & ~16'h3);
        end
      end
      step_wait_end();
      wait_idle();
      foreach (written[index])
        mem_check(written[index]);
      note($sformatf("%0d memory accesses answered while the step ran", in_step));
      if (in_step < 100)
        check_failed($sformatf("only %0d memory accesses while the step ran, at least 100 needed", in_step));
    endtask

    task first_access_after_compute_reset(input bit write);
      bit [15:0] addr = scratch_addr();
      bit [31:0] data = $urandom;
      ahb_result_t result;
      string message;
      request_compute_reset(random_time($realtime + DRIVE_NS, clk_period_ns), 0, 1'b1);
      ahb_access(write, addr, 3'd2, data, result, START_AFTER_COMPUTE_RESET);
      if (!result.error)
        check_failed($sformatf("AHB %s in the first hclk cycle after rst_n: OKAY before the compute domain is ready",
                               write ? "write" : "read"));
      wait_resets();
      for (int attempt = 0; result.error; attempt++) begin
        if (attempt > 40)
          fail("AHB access still ERROR 40 attempts after rst_n");
        ahb_access(write, addr, 3'd2, data, result);
      end
      if (write)
        note_write(addr, 3'd2, data);
      else if (!shadow.check(addr, 3'd2, result.rdata, message))
        check_failed(message);
      mem_check(addr);
      check_compute_reset_values();
    endtask

    // step_start raised while rst_n is low (when < 0) or in clk cycle `when` after its release
    task step_start_around_reset(input int when);
      int started = steps_started;
      int waited = 0;
      request_compute_reset(random_time($realtime + DRIVE_NS, clk_period_ns));
      while (rst_n)
        clk_edge_drive();
      clk_edge_drive(3);
      expect_queue.push_back(reference_beats);
      if (when < 0)
        step_request = 1'b1;
      else
        step_after_release = when;
      wait_resets();
      while (steps_started == started) begin
        clk_edge_drive();
        waited++;
        if (waited > 40)
          fail($sformatf("step_start raised at %0d after rst_n: no step", when));
      end
      step_request = 1'b0;

      // rst_n is first seen high at the edge after its release; two edges to crst_n, two more to ready
      if (step_start_edge != release_edge + 5)
        check_failed($sformatf("step_start raised at %0d: step started %0d edges after rst_n rose, expected 5", when,
                               step_start_edge - release_edge));
      reference_finish();
    endtask

    // rst_n falls in clk cycle `offset` around the edge that accepts a set point written while idle
    task set_point_reset(input int offset);
      int k = random_range(0, 47);
      bit [31:0] old = shadow.get(lmem_s_addr(k, 0));
      bit [31:0] value = $urandom;
      realtime edge_zero;
      int accepted_edge;
      if (!shadow.is_known(lmem_s_addr(k, 0)))
        fail("set-point sweep: S not known");

      // the beat is offered from edge 3 on, so that it is taken at edge 4 while the domain is up
      @(posedge clk);
      edge_zero = $realtime;
      #(DRIVE_NS);
      request_compute_reset(random_time(edge_zero + (4 + offset) * clk_period_ns + APPLY_NS,
                                        clk_period_ns - 2.0 * APPLY_NS));
      clk_edge_drive(3);
      sp_present(sp_word(k, value), accepted_edge);
      sp_manual_valid = 1'b0;
      sp_manual = 1'b0;
      wait_resets();
      wait_ahb_ready();
      clk_edge_drive(10);
      mem_check(lmem_s_addr(k, 0));
      mem_check(lmem_s_addr(k, 1));
      mem_check(mem_addr(REGION_LMEM, k, 0));
      mem_check(mem_addr(REGION_LMEM, k, 1));
      if (k > 0)
        mem_check(lmem_s_addr(k - 1, 0));
      if (k < 47)
        mem_check(lmem_s_addr(k + 1, 0));
      check_fault_register();
      sp_send(sp_word(k, old));
      sp_wait_sent();
      clk_edge_drive(6);
      mem_check(lmem_s_addr(k, 0));
    endtask

    // a reset falls in clk cycle `offset` (hclk cycle for hresetn) after the address phase of an access
    task access_reset(input int which, input int offset, input bit write, input bit [15:0] addr);
      bit [31:0] data = $urandom;
      bit [15:0] other = scratch_addr();
      bit [15:0] tol_before = tol_expected;
      ahb_result_t result;
      ahb_op_t op = ahb_op(write, addr, 3'd2, data);
      realtime address_edge;
      realtime at;
      string message;

      // the master takes the job at this edge, so its address phase ends at the next one
      @(posedge hclk);
      address_edge = $realtime + hclk_period_ns;
      if (which == RESET_FABRIC)
        at = random_time(address_edge + offset * hclk_period_ns + 0.3, hclk_period_ns - 0.6);
      else
        at = random_time(address_edge + offset * clk_period_ns + 0.3, clk_period_ns - 0.6);
      if (which != RESET_FABRIC)
        request_compute_reset(at);
      if (which != RESET_COMPUTE)
        request_fabric_reset(at);
      ahb_access(write, addr, 3'd2, data, result);
      wait_resets();
      if (addr != REG_TOL)
        ahb_judge(op, result, compute_reset_touches(result) || fabric_reset_touches(result), 1'b0);

      // the next transfers carry their own data, never the abandoned one's
      if (other == addr)
        other = mem_addr(REGION_LMEM, SCRATCH_LMEM + 20, 0);
      for (int attempt = 0; ; attempt++) begin
        ahb_access(1'b0, other, 3'd2, 32'h0, result);
        if (!result.error)
          break;
        if (attempt > 40)
          fail("AHB access still ERROR 40 attempts after a reset");
      end
      if (!shadow.check(other, 3'd2, result.rdata, message))
        check_failed(message);
      if (addr == REG_TOL) begin
        // TOL is reset with the compute domain; the write may have landed before or after
        ahb_read(REG_TOL, data);
        if (data[15:0] != tol_expected && !(write && data == {16'h0, op.wdata[15:0]}) &&
            !(which == RESET_FABRIC && data[15:0] == tol_before))
          check_failed($sformatf("TOL reads 0x%08h after a reset during its write of 0x%08h", data, op.wdata));
        tol_expected = data[15:0];
      end else begin
        mem_check(addr);
      end
      reg_check(REG_ID, ID_VALUE);
    endtask

    task test_reset_compute();
      power_up();
      reference_setup("smoke");
      if (reference.tol != TOL_RESET)
        fail("reference step TOL differs from the reset value");
      reference_step();
      check_memory_sample(8);

      // rst_n during a step: initial pass, iteration, output stream
      for (int phase = 0; phase < 3; phase++) begin
        vo_mode = phase == 2 ? VO_RANDOM : VO_ALWAYS;
        reference_begin();
        case (phase)
          0: clk_edge_drive(random_range(2, 100));
          1: clk_edge_drive(random_range(300, 1500));
          default: while (beat_count < random_range(1, 40)) clk_edge_drive();
        endcase
        compute_reset_pulse(phase == 1 ? random_range(0, 6) : 0);
        wait_ahb_ready();
        check_compute_reset_values();
        reference_step(1'b0);
      end
      vo_mode = VO_ALWAYS;

      // memory survives rst_n
      compute_reset_pulse();
      wait_ahb_ready();
      check_memory_sample(24);

      // rst_n during AHB traffic
      for (int round = 0; round < 3; round++) begin
        traffic_stop = 1'b0;
        fork
          ahb_traffic();
          begin
            clk_edge_drive(random_range(20, 200));
            compute_reset_pulse(random_range(0, 3));
            clk_edge_drive(random_range(10, 100));
            traffic_stop = 1'b1;
          end
        join
      end
      wait_ahb_ready();

      // the first hclk cycle after rst_n: ERROR until ready, then OKAY
      first_access_after_compute_reset(1'b1);
      first_access_after_compute_reset(1'b0);

      // step_start during rst_n and in the first three clk cycles after it
      for (int when = -1; when < 3; when++)
        step_start_around_reset(when);

      // rst_n in each phase of a set-point write and of an AHB memory write
      for (int offset = -3; offset <= 6; offset++)
        set_point_reset(offset);
      for (int offset = 0; offset <= 24; offset++)
        access_reset(RESET_COMPUTE, offset, 1'b1,
                     offset % 2 ? mem_addr(REGION_LMEM, SCRATCH_LMEM + offset % 16, offset % 2)
                                : mem_addr(offset % 3, SCRATCH_ZMEM + offset % 8, 0));
      reference_step();
      check_memory_sample(8);
    endtask

    // an access in hclk cycle `cycle_after` after hresetn rises, then a read of the same place
    task access_after_fabric_reset(input int cycle_after, input bit [15:0] addr);
      ahb_op_t ops [$];
      ahb_result_t results [$];
      bit [31:0] data = addr == REG_TOL ? 32'($urandom_range(65535, 0)) : $urandom;
      bit [31:0] previous = addr == REG_TOL ? {16'h0, tol_expected} : shadow.get(addr);
      bit [31:0] settled;
      bit written;
      request_fabric_reset(random_time($realtime + DRIVE_NS, hclk_period_ns));
      repeat (cycle_after) begin
        ahb_op_t idle = ahb_idle_op(1'b0, TRANS_IDLE);
        ops.push_back(idle);
      end
      ops.push_back(ahb_op(1'b1, addr, 3'd2, data));
      ops.push_back(ahb_op(1'b0, addr, 3'd2, $urandom));
      ahb_exec(ops, results, START_AFTER_FABRIC_RESET);
      wait_resets();
      written = !results[cycle_after].error;
      settled = written ? data : previous;
      if (written)
        note_write(addr, 3'd2, data);
      if (results[cycle_after].error || results[cycle_after + 1].error)
        check_failed($sformatf("access to 0x%04h in hclk cycle %0d after hresetn: ERROR, expected OKAY", addr,
                               cycle_after));
      if (!results[cycle_after + 1].error && results[cycle_after + 1].rdata != settled)
        check_failed($sformatf("read of 0x%04h right after hresetn: 0x%08h, expected 0x%08h", addr,
                               results[cycle_after + 1].rdata, settled));
      for (int attempt = 0; ; attempt++) begin
        ahb_result_t result;
        ahb_access(1'b0, addr, 3'd2, 32'h0, result);
        if (!result.error) begin
          if (result.rdata != settled)
            check_failed($sformatf("0x%04h reads 0x%08h after hresetn, expected 0x%08h", addr, result.rdata,
                                   settled));
          break;
        end
        if (attempt > 20)
          fail("AHB access still ERROR 20 attempts after hresetn");
      end
    endtask

    task test_reset_fabric();
      power_up();
      reference_setup("smoke");
      reference_step();

      // hresetn during AHB traffic while a step runs on
      vo_mode = VO_RANDOM;
      reference_begin();
      traffic_stop = 1'b0;
      fork
        ahb_traffic();
        begin
          for (int pulse = 0; pulse < 3; pulse++) begin
            clk_edge_drive(random_range(100, 400));
            fabric_reset_pulse(pulse == 0 ? 0 : random_range(0, 3));
          end
          traffic_stop = 1'b1;
        end
      join
      reference_finish();
      vo_mode = VO_ALWAYS;
      reg_check(REG_TOL, {16'h0, tol_expected});
      reg_check(REG_CTRL, {31'h0, ctrl_flat_expected});

      // LOST survives the compute reset and falls with the fabric reset alone
      reference_begin();
      clk_edge_drive(300);
      for (int k = 0; k < 48; k += 5)
        sp_send(sp_word(k, shadow.get(lmem_s_addr(k, 0))));
      sp_wait_sent();
      reference_finish();
      check_pending_register();
      compute_reset_pulse();
      wait_ahb_ready();
      if (lost_expected != 1)
        fail("no set point was pending at the compute reset");
      check_fault_register();
      fabric_reset_pulse();
      clk_edge_drive(4);
      check_fault_register();
      reg_check(REG_FAULT, 32'h0, 32'h20);

      // an access in each of the first three hclk cycles after hresetn, then read back
      ahb_write(REG_TOL, 32'h0010);
      for (int cycle_after = 0; cycle_after < 3; cycle_after++) begin
        access_after_fabric_reset(cycle_after, REG_TOL);
        access_after_fabric_reset(cycle_after, scratch_addr());
      end
      ahb_write(REG_TOL, {16'h0, reference.tol});

      // hresetn in every hclk cycle of a crossing write and read
      for (int offset = 0; offset <= 14; offset++) begin
        access_reset(RESET_FABRIC, offset, 1'b1, scratch_addr());
        access_reset(RESET_FABRIC, offset, 1'b0, scratch_addr());
        access_reset(RESET_FABRIC, offset, 1'b0, REG_STATUS);
      end
      reference_step();
      host_reset_sweeps(RESET_FABRIC);
    endtask

    task test_reset_sweep();
      power_up();
      reference_setup("smoke");
      for (int offset = 0; offset <= 26; offset++) begin
        access_reset(RESET_COMPUTE, offset, 1'b0, scratch_addr());
        access_reset(RESET_COMPUTE, offset, 1'b0, REG_ID);
        access_reset(RESET_COMPUTE, offset, 1'b1, REG_TOL);
        access_reset(RESET_BOTH, offset, offset % 2, scratch_addr());
      end
      reference_step();
      check_memory_sample(8);
      host_reset_sweeps(RESET_COMPUTE);
    endtask

    // clk edges after the one that precedes the release of rst_n, up to the first with sp_ready high
    task count_ready_edges(output int edges);
      while (!rst_n)
        clk_edge_drive();
      edges = 1;
      while (!sp_ready && edges < 40) begin
        clk_edge_drive();
        edges++;
      end
    endtask

    // test mode, shift at 25 MHz, and the return to functional use: both resets, memories loaded again, a step
    task test_mode_round();
      real clk_functional = clk_period_ns;
      real hclk_functional = hclk_period_ns;
      int unsigned fall_cycle;
      int bypass_edges;
      int synchronised_edges;
      int shift_cycles = random_range(300, 600);
      realtime at;
      wait_idle();
      sp_wait_sent();
      clk_edge_drive(4);
      if (!sp_ready)
        fail("sp_ready low with the block idle before test mode");

      // the monitor follows rst_n through the synchroniser, so its checks pause until both resets have acted
      checks_on = 1'b0;
      test_mode_request = 1'b1;
      clk_edge_drive(2);

      // with test_mode high rst_n reaches the flops directly: the outputs fall with it, before any clk edge
      request_compute_reset(random_time($realtime + DRIVE_NS, clk_period_ns));
      @(negedge rst_n);
      fall_cycle = cycle;
      #(0.1);
      if (cycle != fall_cycle)
        fail("a clk edge came before the check of the bypassed reset");
      if ({sp_ready, vo_valid, step_busy, step_done, step_converged, step_fault} != 6'b0)
        check_failed($sformatf("test mode: %b just after rst_n fell, expected all low (%s)",
                               {sp_ready, vo_valid, step_busy, step_done, step_converged, step_fault},
                               "sp_ready vo_valid step_busy step_done step_converged step_fault"));
      while (!rst_n) begin
        clk_edge_drive();
        if (sp_ready || step_busy || step_converged)
          check_failed("test mode: sp_ready, step_busy or step_converged high while rst_n is low");
      end
      count_ready_edges(bypass_edges);
      wait_resets();

      // shift: both clocks at 40 ns, scan_in at random
      scan_en_request = 1'b1;
      clk_edge_drive(2);
      set_clock_periods(40.0, 40.0);
      scan_in_random = 1'b1;
      clk_edge_drive(shift_cycles);
      set_clock_periods(clk_functional, hclk_functional);
      clk_edge_drive(2);
      scan_en_request = 1'b0;
      test_mode_request = 1'b0;
      clk_edge_drive(2);
      note($sformatf("test mode left after %0d shift cycles; scan_in stays random, as func mode ignores it",
                     shift_cycles));

      // both resets at their minimum lengths; the synchroniser adds its two clk edges to the release
      at = random_time($realtime + DRIVE_NS, clk_period_ns);
      request_compute_reset(at);
      request_fabric_reset(at);
      while (rst_n)
        clk_edge_drive();
      count_ready_edges(synchronised_edges);
      wait_resets();
      note($sformatf("sp_ready rose %0d clk edges after rst_n in test mode, %0d in func mode", bypass_edges,
                     synchronised_edges));
      if (synchronised_edges != bypass_edges + 2)
        check_failed($sformatf("sp_ready rose %0d clk edges after rst_n in test mode and %0d in func mode, %s",
                               bypass_edges, synchronised_edges, "expected two fewer in test mode"));
      reset_expectations();
      expect_queue.delete();
      checks_on = 1'b1;
      wait_ahb_ready();
      check_compute_reset_values();

      // shift may have written any memory word, so the case is loaded again
      for (int region = 0; region < 7; region++)
        shadow.forget_region(region);
      reference_setup("smoke");
      reference_step();
      check_memory_sample(8);
      scan_in_random = 1'b0;
    endtask

    // both resets, from the power-up state and in the middle of traffic on every port
    task test_reset_both();
      power_up(1'b1);
      reference_setup("smoke");
      reference_step();
      for (int round = 0; round < 3; round++) begin
        vo_mode = round == 1 ? VO_RANDOM : VO_ALWAYS;
        reference_begin();
        traffic_stop = 1'b0;
        fork
          ahb_traffic();
          begin
            clk_edge_drive(random_range(50, 600));
            for (int k = 0; k < 48; k += random_range(1, 6))
              sp_send(sp_word(k, shadow.get(lmem_s_addr(k, 0))));
            clk_edge_drive(random_range(20, 1200));
            both_reset_pulse(round == 0 ? 0 : random_range(0, 4), round == 0 ? 0 : random_range(0, 3));
            sp_wait_sent();
            traffic_stop = 1'b1;
          end
        join
        wait_ahb_ready();
        check_compute_reset_values();
        reference_step(1'b0);
      end
      vo_mode = VO_ALWAYS;
      check_memory_sample(16);
      test_mode_round();
      host_reset_sweeps(RESET_BOTH);
    endtask
