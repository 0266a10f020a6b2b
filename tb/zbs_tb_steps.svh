    task sp_send(input bit [63:0] data);
      sp_queue.push_back(data);
      sp_queued++;
    endtask

    // all queued beats accepted
    task sp_wait_sent(input int timeout = 20000);
      int waited = 0;
      while (sp_accepted < sp_queued) begin
        clk_edge_drive();
        waited++;
        if (waited > timeout)
          fail($sformatf("set-point stream: %0d of %0d beats accepted after %0d cycles", sp_accepted, sp_queued,
                         timeout));
      end
    endtask

    // step control: step_start is a level held until step_busy rises
    task step_begin(input bit keep = 1'b0, input int timeout = 20000);
      int started = steps_started;
      int waited = 0;
      clk_edge_drive();
      step_request = 1'b1;
      while (steps_started == started) begin
        clk_edge_drive();
        waited++;
        if (waited > timeout)
          fail($sformatf("step_busy did not rise %0d cycles after step_start", timeout));
      end
      step_request = keep;
    endtask

    task step_wait_end(input int timeout = 30000);
      int waited = 0;
      while (steps_ended < steps_started) begin
        clk_edge_drive();
        waited++;
        if (waited > timeout)
          fail($sformatf("step %0d still busy after %0d cycles (%0d beats)", steps_started, timeout, beat_count));
      end
    endtask

    task wait_idle(input int timeout = 40000);
      step_wait_end(timeout);
      while (step_busy || step_start || step_request)
        clk_edge_drive();
    endtask

    // a time within the coming span, away from the rising edges of both clocks
    function realtime random_time(input realtime from, input real span_ns);
      realtime at;
      do
        at = from + real'($urandom_range(int'(span_ns * 1000.0), 0)) / 1000.0;
      while (near_edge(at, 0.2));
      return at;
    endfunction

    task request_compute_reset(input realtime at, input int extra = 0, input bit release_on_hclk = 1'b0);
      if (rst_done != rst_posted)
        fail("two compute resets at once");
      rst_assert_time = at;
      rst_extra = extra;
      rst_release_on_hclk = release_on_hclk;
      rst_posted++;
    endtask

    task request_fabric_reset(input realtime at, input int extra = 0);
      if (hrst_done != hrst_posted)
        fail("two fabric resets at once");
      hrst_assert_time = at;
      hrst_extra = extra;
      hrst_posted++;
    endtask

    task wait_resets();
      while (rst_done < rst_posted || hrst_done < hrst_posted)
        @(posedge clk);
      clk_edge_drive();
    endtask

    // each reset at its minimum length unless extra cycles are asked for
    task compute_reset_pulse(input int extra_clk = 0);
      request_compute_reset(random_time($realtime + DRIVE_NS, clk_period_ns), extra_clk);
      wait_resets();
    endtask

    task fabric_reset_pulse(input int extra_hclk = 0);
      request_fabric_reset(random_time($realtime + DRIVE_NS, hclk_period_ns), extra_hclk);
      wait_resets();
    endtask

    task both_reset_pulse(input int extra_clk = 0, input int extra_hclk = 0);
      realtime at = random_time($realtime + DRIVE_NS, clk_period_ns);
      request_compute_reset(at, extra_clk);
      request_fabric_reset(at, extra_hclk);
      wait_resets();
    endtask

    // register and fault expectations after both resets, from any state
    task reset_expectations();
      for (int k = 0; k < 48; k++)
        pend_state[k] = 0;
      lane_fault_expected = '{0, 0, 0};
      badidx_expected = 0;
      lost_expected = 0;
      overrun_expected = 0;
      ctrl_flat_expected = 1'b1;
      tol_expected = TOL_RESET;
    endtask

    // a random start leaves both resets high from time zero until they are first asserted
    task power_up(input bit random_start = 1'b0);
      checks_on = 1'b0;
      if (random_start) begin
        repeat (random_range(3, 40)) @(posedge clk);
        note("both resets asserted from the state the block powered up in");
      end
      clk_edge_drive();
      both_reset_pulse();
      reset_expectations();
      steps_started = 0;
      steps_ended = 0;
      checks_on = 1'b1;
      wait_ahb_ready();
    endtask

    task read_hex(input string path, output bit [63:0] words [CASE_WORDS]);
      int fd = $fopen(path, "r");
      if (fd == 0)
        fail($sformatf("case file %s not found", path));
      $fclose(fd);
      foreach (words[index])
        words[index] = END_MARKER;
      $readmemh(path, words);
    endtask

    task load_case(input string name);
      int index = 0;
      record_t record;
      case_name = name;
      read_hex({case_dir, "/", name, ".init.hex"}, case_init);
      read_hex({case_dir, "/", name, ".steps.hex"}, case_steps);
      case_init_count = 0;
      while (case_init_count < CASE_WORDS && case_init[case_init_count] != END_MARKER)
        case_init_count++;
      if (case_init_count == CASE_WORDS)
        fail($sformatf("case %s: no end marker in the init file", name));
      records.delete();
      while (case_steps[index] != END_MARKER) begin
        bit [63:0] word = case_steps[index];
        record = '{default: 0};
        case (word[63:56])
          8'h01: begin
            record.is_step = 1'b1;
            record.before_count = int'(word[55:48]);
            record.during_count = int'(word[47:40]);
            record.reset_before = word[32];
            record.tol = word[31:16];
            record.iterations = int'(word[15:12]);
            record.fault = word[10:8];
            record.converged = word[0];
            record.saturated = word[1];
            record.before_index = index + 1;
            record.during_index = record.before_index + record.before_count;
            record.beats_index = record.during_index + record.during_count;
            index = record.beats_index + 48;
          end
          8'h03: begin
            record.addr = word[47:32];
            record.data = word[31:0];
            index++;
          end
          default: fail($sformatf("case %s: unknown record 0x%016h at word %0d", name, word, index));
        endcase
        records.push_back(record);
        if (index >= CASE_WORDS)
          fail($sformatf("case %s: no end marker in the steps file", name));
      end
      note($sformatf("case %s: %0d initial writes, %0d records", name, case_init_count, records.size()));
    endtask

    task case_load_memories();
      ahb_op_t ops [$];
      ahb_result_t results [$];
      for (int index = 0; index < case_init_count; index++)
        ops.push_back(ahb_op(1'b1, case_init[index][47:32], 3'd2, case_init[index][31:0]));
      ahb_exec(ops, results);
      foreach (results[index]) begin
        if (results[index].error || results[index].aborted)
          check_failed($sformatf("initial write to 0x%04h failed", ops[index].addr));
        else
          note_write(ops[index].addr, 3'd2, ops[index].wdata);
      end
    endtask

    task check_step_counters(input step_log_t entry, input int iterations);
      bit [31:0] step_cycles;
      bit [31:0] iter_cycles;
      bit [31:0] iter_count;
      bit [31:0] load_cycles;
      ahb_read(REG_STEP_CYCLES, step_cycles);
      ahb_read(REG_ITER_CYCLES, iter_cycles);
      ahb_read(REG_ITERATIONS, iter_count);
      ahb_read(REG_LOAD_CYCLES, load_cycles);
      if (step_cycles != 32'(entry.busy_cycles > 65535 ? 65535 : entry.busy_cycles))
        check_failed($sformatf("STEP_CYCLES = %0d, step_busy was high for %0d cycles", step_cycles,
                               entry.busy_cycles));
      if (iter_count != 32'(iterations))
        check_failed($sformatf("ITERATIONS = %0d, expected %0d", iter_count, iterations));
      if (iter_cycles[31:16] != 16'h0 || load_cycles[31:8] != 24'h0)
        check_failed("ITER_CYCLES or LOAD_CYCLES: undefined bits set");
      if (iter_cycles < ITERATION_ROWS * ROW_CYCLES)
        check_failed($sformatf("ITER_CYCLES = %0d, below the %0d cycles of 17 rows", iter_cycles,
                               ITERATION_ROWS * ROW_CYCLES));
      if (iterations > 0) begin
        if (iter_cycles * iterations >= step_cycles)
          check_failed($sformatf("ITER_CYCLES %0d x ITERATIONS %0d not below STEP_CYCLES %0d", iter_cycles,
                                 iterations, step_cycles));
        if (iter_cycles > step_cycles / iterations + ITER_MARGIN)
          check_failed($sformatf("ITER_CYCLES %0d above STEP_CYCLES / ITERATIONS (%0d / %0d) + %0d", iter_cycles,
                                 step_cycles, iterations, ITER_MARGIN));
      end
      if (load_cycles == 0)
        check_failed("LOAD_CYCLES is zero after a step");
      if (iter_cycles != 32'(ITER_SCHEDULE))
        check_failed($sformatf("ITER_CYCLES = %0d, the schedule gives %0d", iter_cycles, ITER_SCHEDULE));
      if (load_cycles != 32'(LOAD_SCHEDULE))
        check_failed($sformatf("LOAD_CYCLES = %0d, the schedule gives %0d", load_cycles, LOAD_SCHEDULE));
      check_run_counters(int'(load_cycles), int'(iter_cycles));
      if (collect_figures) begin
        figure_steps++;
        if (int'(iter_cycles) > figure_iteration)
          figure_iteration = int'(iter_cycles);
        if (int'(load_cycles) > figure_load)
          figure_load = int'(load_cycles);
        if (entry.busy_cycles > figure_step)
          figure_step = entry.busy_cycles;
      end
      note($sformatf("step %0d: %0d busy cycles, %0d iterations, longest iteration %0d, load update %0d",
                     steps_ended, step_cycles, iter_count, iter_cycles, load_cycles));
    endtask

    // the figures of the last step against the sequencer's schedule
    task check_schedule_counters();
      bit [31:0] iter_cycles;
      bit [31:0] load_cycles;
      bit [31:0] iter_count;
      ahb_read(REG_ITER_CYCLES, iter_cycles);
      ahb_read(REG_LOAD_CYCLES, load_cycles);
      ahb_read(REG_ITERATIONS, iter_count);
      if (iter_cycles != 32'(ITER_SCHEDULE))
        check_failed($sformatf("ITER_CYCLES = %0d, the schedule gives %0d", iter_cycles, ITER_SCHEDULE));
      if (load_cycles != 32'(LOAD_SCHEDULE))
        check_failed($sformatf("LOAD_CYCLES = %0d, the schedule gives %0d", load_cycles, LOAD_SCHEDULE));
      note($sformatf("ITER_CYCLES %0d, LOAD_CYCLES %0d, ITERATIONS %0d", iter_cycles, load_cycles, iter_count));
    endtask

    task check_run_counters(input int load_cycles, input int iter_cycles);
      if (run_load_cycles >= 0 && load_cycles != run_load_cycles)
        check_failed($sformatf("LOAD_CYCLES %0d, an earlier step had %0d", load_cycles, run_load_cycles));
      if (run_iter_cycles >= 0 && iter_cycles != run_iter_cycles)
        check_failed($sformatf("ITER_CYCLES %0d, an earlier step had %0d", iter_cycles, run_iter_cycles));
      run_load_cycles = load_cycles;
      run_iter_cycles = iter_cycles;
    endtask

    task check_step_end(input record_t record, input step_log_t entry);
      if (entry.aborted) begin
        check_failed("step ended by a reset");
        return;
      end
      if (entry.converged != record.converged)
        check_failed($sformatf("step_converged = %0d, case expects %0d", entry.converged, record.converged));
      if (entry.fault != |record.fault)
        check_failed($sformatf("step_fault = %0d, case expects FAULT[2:0] = %03b", entry.fault, record.fault));
      if (int'(entry.flags[5:2]) != record.iterations)
        check_failed($sformatf("beats say %0d iterations, case expects %0d", entry.flags[5:2], record.iterations));
      if (entry.saturated != record.saturated)
        check_failed($sformatf("sat flags of the beats %0d, case expects saturated %0d", entry.saturated,
                               record.saturated));
    endtask

    task check_idle_registers(input record_t record);
      reg_check(REG_STATUS, {24'h0, 4'(record.iterations), 1'b0, record.saturated, record.converged, 1'b0});
      check_fault_register();
      check_pending_register();
      reg_check(REG_CTRL, {31'h0, ctrl_flat_expected});
      reg_check(REG_TOL, {16'h0, tol_expected});
    endtask

    task check_set_point_memory();
      for (int k = 0; k < 48; k++) begin
        mem_check(lmem_s_addr(k, 0));
        mem_check(lmem_s_addr(k, 1));
      end
    endtask

    // fault expectation of a step from the case, held against the bench's own checksum view
    task expect_case_fault(input record_t record);
      for (int lane = 0; lane < 3; lane++) begin
        if (record.fault[lane] && lane_fault_expected[lane] == 0 && shadow.lane_checksum_state(lane) == 1)
          check_failed($sformatf("case expects a fault in lane %0d, whose checksum share matches its rows", lane));
        lane_fault_expected[lane] = record.fault[lane];
      end
    endtask

    // the set-point port, driven by the bench itself: one beat presented until an edge takes it
    task sp_present(input bit [63:0] data, output int accepted_edge);
      sp_manual = 1'b1;
      sp_manual_valid = 1'b1;
      sp_manual_data = data;
      do
        @(posedge clk);
      while (!(sp_valid && sp_ready && sp_data == data));
      #(DRIVE_NS);
      sp_queued++;
      accepted_edge = int'(cycle);
    endtask

    // beats accepted one edge before the start edge, at the start edge and in the cycle after it, and one
    // offered through the initial pass while those two wait in the input buffer
    task tight_start(input record_t record, input bit keep);
      int started = steps_started;
      int last_before_edge = -1;
      int start_edge;
      int next = 0;
      int accepted_edge;
      bit accepted;
      for (int index = 0; index < record.before_count - 1; index++)
        sp_send(case_steps[record.before_index + index]);
      sp_wait_sent();
      clk_edge_drive();
      if (record.before_count > 0)
        sp_present(case_steps[record.before_index + record.before_count - 1], last_before_edge);
      step_request = 1'b1;
      sp_manual = 1'b1;
      sp_manual_valid = record.during_count > 0;
      if (record.during_count > 0)
        sp_manual_data = case_steps[record.during_index];

      // start edge, then the cycle after it
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        @(posedge clk);
        accepted = sp_valid && sp_ready && next < record.during_count;
        #(DRIVE_NS);
        if (edge_index == 0)
          start_edge = int'(cycle);
        if (accepted) begin
          sp_queued++;
          next++;
        end else if (edge_index == 0 && record.during_count > 0) begin
          check_failed("set point not accepted at the start edge");
        end
        if (next < record.during_count)
          sp_manual_data = case_steps[record.during_index + next];
        else
          sp_manual_valid = 1'b0;
      end
      step_request = keep;
      if (steps_started != started + 1 || step_start_edge != start_edge)
        check_failed($sformatf("tight start: step started at edge %0d, planned %0d", step_start_edge, start_edge));
      if (last_before_edge >= 0 && last_before_edge != step_start_edge - 1)
        check_failed($sformatf("last idle set point accepted at edge %0d, start edge %0d", last_before_edge,
                               step_start_edge));

      if (next < record.during_count) begin
        sp_present(case_steps[record.during_index + next], accepted_edge);
        next++;
      end
      sp_manual_valid = 1'b0;
      sp_manual = 1'b0;
      for (int index = next; index < record.during_count; index++)
        sp_send(case_steps[record.during_index + index]);
    endtask

    // pairs of set points for k the case does not touch now: a random S, then the S in force, so that the
    // results change if a beat is lost or reordered
    task sp_flood(input record_t record, input int next, input int count);
      bit touched [48];
      for (int index = 0; index < record.during_count; index++)
        touched[case_steps[record.during_index + index][37:32]] = 1'b1;
      if (next < records.size() && records[next].is_step)
        for (int index = 0; index < records[next].before_count; index++)
          touched[case_steps[records[next].before_index + index][37:32]] = 1'b1;
      for (int index = 0; index < count; index++) begin
        int k = random_range(0, 47);
        if (!touched[k] && pend_state[k] == 0 && shadow.is_known(lmem_s_addr(k, 0))) begin
          sp_send(sp_word(k, $urandom));
          sp_send(sp_word(k, shadow.get(lmem_s_addr(k, 0))));
        end
      end
    endtask

    task wait_chained_start(input int number, input int required);
      int waited = 0;
      while (steps_started < number) begin
        clk_edge_drive();
        waited++;
        if (waited > 40000)
          fail($sformatf("chained step %0d did not start", number));
      end
      if (step_log[$].end_edge != step_start_edge)
        check_failed($sformatf("step %0d started %0d cycles after the step before ended", number,
                               step_start_edge - step_log[$].end_edge + 1));
      if (sp_accepted_at_start < required)
        check_failed($sformatf("step %0d started with %0d of its %0d set points accepted", number,
                               sp_accepted_at_start, required));
    endtask

    task run_case(input bit back_to_back, input bit tight = 1'b0, input int flood = 0,
                  input bit read_back = 1'b0);
      bit chained = 1'b0;
      int number = steps_started;
      int required = 0;
      for (int r = 0; r < records.size(); r++) begin
        record_t record = records[r];
        bit chain_next;
        step_log_t entry;
        if (!record.is_step) begin
          wait_idle();
          ahb_write(record.addr, record.data);
          continue;
        end
        number++;
        chain_next = back_to_back && r + 1 < records.size() && records[r + 1].is_step && !records[r + 1].reset_before;
        if (!chained) begin
          wait_idle();
          if (record.reset_before) begin
            compute_reset_pulse();
            wait_ahb_ready();
          end
          ahb_write(REG_TOL, {16'h0, record.tol});
          expect_queue.push_back(record_beats(record));
          if (tight) begin
            tight_start(record, chain_next);
          end else begin
            for (int index = 0; index < record.before_count; index++)
              sp_send(case_steps[record.before_index + index]);
            sp_wait_sent();
            step_begin(chain_next);
          end
        end else begin
          wait_chained_start(number, required);
        end
        if (steps_started != number)
          fail($sformatf("case %s: step %0d started as step %0d", case_name, number - steps_started, steps_started));

        // while the step runs
        if (!tight)
          for (int index = 0; index < record.during_count; index++)
            sp_send(case_steps[record.during_index + index]);
        if (chain_next) begin
          record_t next = records[r + 1];
          for (int index = 0; index < next.before_count; index++)
            sp_send(case_steps[next.before_index + index]);
          required = sp_queued;
          ahb_write(REG_TOL, {16'h0, next.tol});
          expect_queue.push_back(record_beats(next));
        end else if (chained) begin
          clk_edge_drive();
          step_request = 1'b0;
        end
        if (flood > 0)
          sp_flood(record, r + 1, flood);
        step_wait_end();
        entry = step_log[$];
        check_step_end(record, entry);
        expect_case_fault(record);
        if (chain_next) begin
          check_step_counters(entry, record.iterations);
        end else begin
          wait_idle();
          check_step_counters(entry, record.iterations);
          check_last_iteration();
          check_idle_registers(record);
          if (read_back)
            check_set_point_memory();
        end
        chained = chain_next;
      end
    endtask

    task reference_setup(input string name);
      int first = -1;
      load_case(name);
      case_load_memories();
      for (int r = 0; r < records.size() && first < 0; r++) begin
        if (records[r].is_step)
          first = r;
        else
          ahb_write(records[r].addr, records[r].data);
      end
      if (first < 0)
        fail($sformatf("case %s has no step", name));
      reference = records[first];
      reference_beats = record_beats(reference);
      for (int index = 0; index < reference.before_count; index++)
        sp_send(case_steps[reference.before_index + index]);
      sp_wait_sent();
    endtask

    task reference_begin(input bit write_registers = 1'b1);
      if (write_registers) begin
        ahb_write(REG_CTRL, 32'h1);
        ahb_write(REG_TOL, {16'h0, reference.tol});
      end
      expect_queue.push_back(reference_beats);
      step_begin();
    endtask

    task reference_finish();
      step_log_t entry;
      step_wait_end();
      entry = step_log[$];
      check_step_end(reference, entry);
      for (int lane = 0; lane < 3; lane++)
        lane_fault_expected[lane] = reference.fault[lane];
      wait_idle();
      check_step_counters(entry, reference.iterations);
    endtask

    task reference_step(input bit write_registers = 1'b1);
      reference_begin(write_registers);
      reference_finish();
    endtask
