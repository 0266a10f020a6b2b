    // Step mode across the compute reset, and the staging copy of set points for patterns of pending bits
    // (doc/interface.rst: Registers, CTRL; Set-point stream; Resets; doc/spec.rst: Start, Initial pass).

    // one step of the loaded case, started from idle, its beats held against the case's
    task replay_case_step(input record_t record);
      step_log_t entry;
      wait_idle();
      ahb_write(REG_TOL, {16'h0, record.tol});
      expect_queue.push_back(record_beats(record));
      for (int index = 0; index < record.before_count; index++)
        sp_send(case_steps[record.before_index + index]);
      sp_wait_sent();
      step_begin();
      for (int index = 0; index < record.during_count; index++)
        sp_send(case_steps[record.during_index + index]);
      step_wait_end();
      entry = step_log[$];
      check_step_end(record, entry);
      expect_case_fault(record);
      wait_idle();
      check_step_counters(entry, record.iterations);
      check_last_iteration();
      check_idle_registers(record);
    endtask

    // Case converge played again from a compute reset, with two more compute resets. Step 3 (not flat) is
    // abandoned by one, and step 4 then runs without the case's CTRL.FLAT write: the reset has set FLAT, so it
    // must give the case's flat result. After step 4 a compute reset while idle, then the host clears FLAT, and
    // step 5 must start from the voltages that step 4 left in vmem, which the reset keeps.
    task flat_after_compute_reset();
      int steps [$];
      foreach (records[r])
        if (records[r].is_step)
          steps.push_back(r);
      if (steps.size() < 5 || steps[3] != steps[2] + 2 || records[steps[2] + 1].addr != REG_CTRL ||
          records[steps[2] + 1].data != 32'h1)
        fail("flat after compute reset: case converge is not laid out as this test reads it");
      for (int index = 0; index < 5; index++)
        if (records[steps[index]].reset_before || (index > 0 && records[steps[index]].before_count > 0) ||
            (index > 1 && records[steps[index]].during_count > 0))
          fail("flat after compute reset: a step of case converge has set points or a reset this test omits");
      restart_case();
      replay_case_step(records[steps[0]]);
      replay_case_step(records[steps[1]]);

      // step 3 starts from vmem and is abandoned in its initial pass or its iteration
      ahb_write(REG_TOL, {16'h0, records[steps[2]].tol});
      step_begin();
      clk_edge_drive(random_range(2, 900));
      if (!step_busy)
        fail("flat after compute reset: step 3 ended before its compute reset");
      compute_reset_pulse(random_range(0, 3));
      wait_ahb_ready();
      reg_check(REG_CTRL, 32'h1);
      replay_case_step(records[steps[3]]);

      // the records before step 5 write V0; FLAT is cleared after the compute reset
      compute_reset_pulse(random_range(0, 3));
      wait_ahb_ready();
      reg_check(REG_CTRL, 32'h1);
      for (int r = steps[3] + 1; r < steps[4]; r++)
        ahb_write(records[r].addr, records[r].data);
      ahb_write(REG_CTRL, 32'h0);
      replay_case_step(records[steps[4]]);
      check_fault_register();
    endtask

    // Two staging rounds: pending bits for k mod 3 != 1 (runs of two, k = 0 and 47 among them), then for
    // k mod 3 == 1 and k = 0 (single bits), each with an S that differs from the active one. After the step that
    // stages them PENDING shows the pattern and both halves read back as written; after the next step the
    // pattern is copied into the active halves and PENDING is clear. The S in force is written back while idle.
    task pending_copy_patterns();
      bit [31:0] in_force [48];
      sp_gap_max = 0;
      sp_withdraw_percent = 0;
      wait_idle();
      sp_wait_sent();
      for (int k = 0; k < 48; k++) begin
        if (!shadow.is_known(lmem_s_addr(k, 0)))
          fail("pending copy patterns: S not known");
        in_force[k] = shadow.get(lmem_s_addr(k, 0));
      end
      for (int round = 0; round < 3; round++) begin
        step_begin();
        clk_edge_drive(200);
        if (round < 2) begin
          for (int k = 0; k < 48; k++) begin
            if ((round == 0) == (k % 3 != 1) || (round == 1 && k == 0)) begin
              bit [15:0] re = in_force[k][31:16] + 16'(random_range(1, 15));
              bit [15:0] im = in_force[k][15:0] - 16'(random_range(1, 15));
              sp_send(sp_word(k, {re, im}));
            end
          end
          sp_wait_sent();
          if (!step_busy)
            fail("pending copy patterns: the step ended before its set points were accepted");
        end
        wait_idle();
        check_pending_register();
        check_set_point_memory();
      end
      for (int k = 0; k < 48; k++)
        sp_send(sp_word(k, in_force[k]));
      sp_wait_sent();
      clk_edge_drive(4);
      check_pending_register();
      check_set_point_memory();
    endtask
