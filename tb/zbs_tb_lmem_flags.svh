    // Saturation flags, step results around the step's edges, and host accesses to lmem around a step's
    // start and beside set-point writes. The expectations come from the interface description: STATUS,
    // the step counters and their update at the edge at which step_busy falls (Registers), the vmem
    // saturation flag words (Memory words over AHB), and the outcome of requests that meet (Requests that
    // meet); and from the specification's Initial pass and Cycle budget. No loop here that waits holds a
    // break or continue: Verilator 5.046 can lose updates of a class task's locals made in such a loop.

    // result registers, read before a step, polled while it runs and read after it
    function bit [15:0] lf_result_reg(input int index);
      case (index)
        0: return REG_STATUS;
        1: return REG_STEP_CYCLES;
        2: return REG_ITER_CYCLES;
        3: return REG_ITERATIONS;
        default: return REG_LOAD_CYCLES;
      endcase
    endfunction

    task lf_read_results(output bit [31:0] values [5]);
      for (int index = 0; index < 5; index++)
        ahb_read(lf_result_reg(index), values[index]);
    endtask

    // the poller: bus jobs of one result-register read and one lmem access each, until stopped. Memory
    // writes go to scratch words only.
    bit lf_poll_stop = 1'b0;
    ahb_op_t lf_poll_ops [$];
    ahb_result_t lf_poll_results [$];

    function ahb_op_t lf_lmem_op();
      case (random_range(0, 3))
        0: return ahb_op(1'b1, mem_addr(REGION_LMEM, SCRATCH_LMEM + random_range(0, 15), random_range(0, 1)), 3'd2,
                         $urandom);
        1: return ahb_op(1'b0, mem_addr(REGION_LMEM, SCRATCH_LMEM + random_range(0, 15), random_range(0, 1)), 3'd2,
                         $urandom);
        default: return ahb_op(1'b0, mem_addr(REGION_LMEM, random_range(0, 47), random_range(0, 1)), 3'd2, $urandom);
      endcase
    endfunction

    task lf_record(input ahb_op_t ops [$], input ahb_result_t results [$]);
      foreach (ops[index]) begin
        lf_poll_ops.push_back(ops[index]);
        lf_poll_results.push_back(results[index]);
      end
    endtask

    task lf_poll();
      int index = 0;
      lf_poll_ops.delete();
      lf_poll_results.delete();
      while (!lf_poll_stop) begin
        ahb_op_t ops [$];
        ahb_result_t results [$];
        ops.push_back(ahb_op(1'b0, lf_result_reg(index), 3'd2, $urandom));
        index = (index + 1) % 5;
        ops.push_back(lf_lmem_op());
        if (random_range(0, 2) == 0)
          ops.push_back(ahb_idle_op(1'b1, TRANS_IDLE));
        ahb_exec(ops, results);
        lf_record(ops, results);
      end
    endtask

    // the first hclk edge at or after a time; hclk keeps its period in these runs
    function realtime lf_hclk_edge_after(input realtime at);
      realtime edge_time = last_hclk_edge;
      while (edge_time < at)
        edge_time += hclk_period_ns;
      return edge_time;
    endfunction

    // a bus job whose first address phase ends at a given hclk edge: the master takes a job posted before
    // the edge before it, APPLY_NS after that edge, and drives the address phase until the next edge
    task lf_exec_at(input realtime edge_time, input ahb_op_t ops [$], output ahb_result_t results [$]);
      realtime post = edge_time - hclk_period_ns + 0.5;
      if (post <= $realtime)
        fail($sformatf("bus job for the hclk edge at %t posted too late", edge_time));
      #(post - $realtime);
      ahb_exec(ops, results);
      if (results.size() > 0 && (results[0].address_time - edge_time > 0.01 ||
                                 edge_time - results[0].address_time > 0.01))
        fail($sformatf("bus job: address phase ended at %t, planned %t", results[0].address_time, edge_time));
    endtask

    // lmem accesses in jobs of 16 until stopped, the first job's address phase ending at a given hclk edge;
    // the caller's transfers lead the first job
    task lf_stream(input ahb_op_t first [$], input realtime edge_time);
      ahb_op_t ops [$] = first;
      ahb_result_t results [$];
      lf_poll_ops.delete();
      lf_poll_results.delete();
      while (ops.size() < 16)
        ops.push_back(lf_lmem_op());
      lf_exec_at(edge_time, ops, results);
      lf_record(ops, results);
      while (!lf_poll_stop) begin
        ops.delete();
        repeat (16) ops.push_back(lf_lmem_op());
        ahb_exec(ops, results);
        lf_record(ops, results);
      end
    endtask

    // the polled transfers of one step, judged after it against the busy edges seen at the ports. A
    // register read answered wholly inside the step gives the previous step's results, with BUSY set and
    // CONVERGED cleared at the start edge; one that begins after the falling edge gives the new results;
    // one across an edge may give either (Requests that meet). A memory access wholly inside the step is
    // ERROR with no effect, one wholly outside it is OKAY, and one across the start edge either completes
    // or is ERROR with no effect. `covered` marks the clk cycles, counted from the start edge, in which
    // the address phase of an ERROR-answered lmem access ended.
    task lf_judge_polls(input bit [31:0] old_values [5], input bit [31:0] new_values [5], ref bit covered [200],
                        output int race_outcome);
      realtime rise = lf_busy_rise_time;
      realtime fall = lf_busy_fall_time;
      race_outcome = -1;
      if (!(rise < fall))
        fail("poll judged without a whole step between the busy edges");
      foreach (lf_poll_ops[index]) begin
        ahb_op_t op = lf_poll_ops[index];
        ahb_result_t result = lf_poll_results[index];
        bit is_before = result.end_time < rise;
        bit is_inside = result.address_time > rise && result.end_time < fall;
        bit is_after = result.address_time > fall;
        string message;
        if (!op.sel || !op.trans[1]) begin
          // an IDLE transfer
        end else if (result.aborted) begin
          fail($sformatf("poll: transfer at 0x%04h abandoned", op.addr));
        end else if (mem_region(op.addr) >= 0) begin
          if (is_inside && !result.error)
            check_failed($sformatf("AHB %s 0x%04h inside a step (address phase %0.3f ns after the start edge): OKAY",
                                   op.write ? "write" : "read", op.addr, result.address_time - rise));
          if ((is_before || is_after) && result.error)
            check_failed($sformatf("AHB %s 0x%04h with no step running: ERROR", op.write ? "write" : "read",
                                   op.addr));
          if (index == 0)
            race_outcome = result.error ? 0 : 1;
          if (result.error) begin
            int at = int'($floor((result.address_time - rise) / clk_period_ns));
            if (mem_region(op.addr) == REGION_LMEM && at >= 0 && at < 200)
              covered[at] = 1'b1;
          end else if (op.write) begin
            note_write(op.addr, op.size, op.wdata);
          end else if (!shadow.check(op.addr, 3'd2, result.rdata, message)) begin
            check_failed(message);
          end
        end else begin
          bit [31:0] in_step;
          bit [31:0] value = result.rdata;
          int which = -1;
          for (int reg_index = 0; reg_index < 5; reg_index++)
            if (lf_result_reg(reg_index) == op.addr)
              which = reg_index;
          if (which < 0 || op.write)
            fail($sformatf("poll: unexpected transfer at 0x%04h", op.addr));
          in_step = old_values[which];
          if (which == 0)
            in_step[1:0] = 2'b01;
          if (result.error) begin
            check_failed($sformatf("result register 0x%03h read ERROR", op.addr));
          end else if (is_before) begin
            if (value != old_values[which])
              check_failed($sformatf("register 0x%03h before the start edge reads 0x%08h, idle value 0x%08h", op.addr,
                                     value, old_values[which]));
          end else if (is_inside) begin
            if (value != in_step)
              check_failed($sformatf("register 0x%03h inside the step reads 0x%08h, expected 0x%08h (%s)", op.addr,
                                     value, in_step, "previous step's results"));
          end else if (is_after) begin
            if (value != new_values[which])
              check_failed($sformatf("register 0x%03h after the step reads 0x%08h, expected 0x%08h", op.addr, value,
                                     new_values[which]));
          end else if (result.address_time < rise) begin
            if (value != old_values[which] && value != in_step)
              check_failed($sformatf("register 0x%03h across the start edge reads 0x%08h, expected 0x%08h or 0x%08h",
                                     op.addr, value, old_values[which], in_step));
          end else if (value != in_step && value != new_values[which]) begin
            check_failed($sformatf("register 0x%03h across the end of the step reads 0x%08h, expected 0x%08h or 0x%08h",
                                   op.addr, value, in_step, new_values[which]));
          end
        end
      end
      foreach (lf_poll_ops[index])
        if (mem_region(lf_poll_ops[index].addr) >= 0 && lf_poll_ops[index].sel && lf_poll_ops[index].trans[1] &&
            lf_poll_ops[index].write)
          mem_check(lf_poll_ops[index].addr & ~16'h3);
    endtask

    // Z entry of row k and column c, with lane k mod 3's checksum share kept equal to its rows' column sum
    task lf_set_z(input int k, input int c, input bit [31:0] value);
      int lane = k % 3;
      bit [15:0] entry_addr = mem_addr(lane, (k / 3) * 24 + c / 2, c % 2);
      bit [15:0] share_addr = mem_addr(lane, 16 * 24 + c / 2, c % 2);
      bit [31:0] entry = shadow.get(entry_addr);
      bit [31:0] share = shadow.get(share_addr);
      if (!shadow.is_known(entry_addr) || !shadow.is_known(share_addr))
        fail($sformatf("Z of row %0d, column %0d or its share not known", k, c));
      ahb_write(entry_addr, value);
      ahb_write(share_addr, {share[31:16] - entry[31:16] + value[31:16], share[15:0] - entry[15:0] + value[15:0]});
    endtask

    task lf_set_load(input int k, input bit [31:0] v0, input bit [31:0] y, input bit [31:0] s);
      ahb_write(mem_addr(REGION_LMEM, k, 1), v0);
      ahb_write(mem_addr(REGION_LMEM, k, 0), y);
      ahb_write(lmem_s_addr(k, 0), s);
    endtask

    // one flat step with TOL = 16, the results registers polled from before its start to after its end,
    // set points for bus-phases 18 to 29 (no Z column reads their currents) sent while it runs, and
    // vo_ready held off for long stretches. Then the step's figures (LOAD_CYCLES and ITER_CYCLES against
    // the schedule), the last iteration recomputed, and the saturation flag of each row where the
    // interface shows it: bit 40 of its beat, bit 0 of vmem word 0x5004 + 8k with bits 31:1 zero, and
    // STATUS[2] as the OR of the rows.
    task lf_flag_step(input string name, input int iterations, input bit [47:0] saturated);
      bit [31:0] old_values [5];
      bit [31:0] new_values [5];
      bit covered [200];
      int race_outcome;
      step_log_t entry;
      bit [31:0] value;
      int vo_mode_before = vo_mode;
      ahb_write(REG_CTRL, 32'h1);
      ahb_write(REG_TOL, 32'h10);
      lf_read_results(old_values);
      vo_mode = VO_HOLDS;
      lf_poll_stop = 1'b0;
      fork
        lf_poll();
        begin
          clk_edge_drive(random_range(10, 40));
          step_begin();
          for (int index = 0; index < 24; index++)
            sp_send(sp_word(random_range(18, 29), $urandom));
          step_wait_end();
          clk_edge_drive(random_range(10, 40));
          lf_poll_stop = 1'b1;
        end
      join
      vo_mode = vo_mode_before;
      wait_idle();
      entry = step_log[$];
      lf_read_results(new_values);
      lf_judge_polls(old_values, new_values, covered, race_outcome);
      check_step_counters(entry, iterations);
      check_last_iteration();
      if (int'(entry.flags[5:2]) != iterations || !entry.converged)
        check_failed($sformatf("step %s: %0d iterations, converged %0d; expected %0d, converged", name,
                               entry.flags[5:2], entry.converged, iterations));
      for (int k = 0; k < 48; k++) begin
        if (step_beats[k][40] != saturated[k])
          check_failed($sformatf("step %s: beat %0d sat flag %0d, expected %0d", name, k, step_beats[k][40],
                                 saturated[k]));
        ahb_read(mem_addr(REGION_VMEM, k, 1), value);
        if (value != {31'h0, saturated[k]})
          check_failed($sformatf("step %s: vmem saturation word of k = %0d reads 0x%08h, expected 0x%08h", name, k,
                                 value, {31'h0, saturated[k]}));
        mem_check(mem_addr(REGION_VMEM, k, 0));
      end
      if (new_values[0] != {24'h0, 4'(iterations), 1'b0, |saturated, 1'b1, 1'b0})
        check_failed($sformatf("step %s: STATUS reads 0x%08h, expected 0x%08h", name, new_values[0],
                               {24'h0, 4'(iterations), 1'b0, |saturated, 1'b1, 1'b0}));
      note($sformatf("step %s: %0d iterations, saturated rows 0x%012h, %0d polled transfers", name, iterations,
                     saturated, lf_poll_ops.size()));
    endtask

    // Steps whose saturated rows change between iterations, on the bench's own images (Z zero apart from
    // the entries below, as own_images leaves it). Column 46 carries a constant current of 1.0 (V0 = 1.0,
    // Y = 1.0, S = 0, zero Z row). Bus-phase 45 has V0 = 0.5 and Y = 1.0, so its current is 0.5 in the
    // initial pass; Z[45][46] = -0.5 brings its V to 0 from iteration 1, and its current to 0 from
    // iteration 2. A row t with V0 = 31130 (1.9) and Z[t][45] = 1.0 then ends at 31130 + 8192 and
    // saturates in iteration 1 only. With Z[45][46] = 0 it saturates in every iteration; with V0 of 45
    // = 0 and Z[45][46] = +0.5 it saturates from iteration 2 on. The rows are 47, the last data row an
    // iteration finishes, and 0, its first. Column 47's current is made 0 (Y = S = 0), so the rail rows
    // of own_images keep their V0 and do not saturate.
    task lf_saturation_flags();
      bit [47:0] row0 = 48'h1;
      bit [47:0] row47 = 48'h1 << 47;
      lf_set_load(46, {16'd16384, 16'd0}, {16'd4096, 16'd0}, 32'h0);
      lf_set_load(45, {16'd8192, 16'd0}, {16'd4096, 16'd0}, 32'h0);
      lf_set_load(47, {16'd31130, 16'd0}, 32'h0, 32'h0);
      ahb_write(mem_addr(REGION_LMEM, 0, 1), {16'd31130, 16'd0});
      lf_set_z(45, 46, {-16'sd2048, 16'd0});
      lf_set_z(47, 45, {16'd4096, 16'd0});
      lf_set_z(0, 45, 32'h0);
      lf_flag_step("last row saturated in iteration 1 only", 3, 48'h0);
      lf_set_z(45, 46, 32'h0);
      lf_flag_step("last row saturated in every iteration", 2, row47);
      lf_set_z(47, 45, 32'h0);
      lf_set_z(0, 45, {16'd4096, 16'd0});
      lf_flag_step("first row saturated in every iteration", 2, row0);
      lf_set_z(45, 46, {-16'sd2048, 16'd0});
      lf_flag_step("first row saturated in iteration 1 only", 3, 48'h0);
      ahb_write(mem_addr(REGION_LMEM, 45, 1), 32'h0);
      lf_set_z(45, 46, {16'd2048, 16'd0});
      lf_set_z(47, 45, {16'd4096, 16'd0});
      lf_set_z(0, 45, 32'h0);
      lf_flag_step("last row saturated from iteration 2 on", 3, row47);
      check_fault_register();
    endtask

    // a flat step of one iteration leaves the initial pass's currents in buffer A: each is the load
    // update of V0, Y and S of its bus-phase (specification, Initial pass)
    task lf_check_pass_currents();
      int checked = 0;
      for (int k = 0; k < 48; k++) begin
        bit [31:0] value;
        bit [15:0] v0_addr = mem_addr(REGION_LMEM, k, 1);
        bit [15:0] y_addr = mem_addr(REGION_LMEM, k, 0);
        bit [15:0] s_addr = lmem_s_addr(k, 0);
        bit [31:0] expected;
        ahb_read(mem_addr(REGION_IMEM0, k / 2, k % 2), value);
        if (shadow.is_known(v0_addr) && shadow.is_known(y_addr) && shadow.is_known(s_addr)) begin
          expected = load_current(shadow.get(v0_addr), shadow.get(y_addr), shadow.get(s_addr));
          if (value != expected)
            check_failed($sformatf("initial pass current of k = %0d: 0x%08h, recomputed 0x%08h", k, value, expected));
          checked++;
        end
      end
      clk_edge_drive();
      if (checked < 48)
        note($sformatf("initial pass currents recomputed for %0d of 48 bus-phases", checked));
    endtask

    // while no step runs: set points for random bus-phases, and host reads of Y and V0, writes of new Y
    // and V0 and scratch writes and reads, all answered OKAY and read back (Requests that meet: set-point
    // write and AHB access to lmem while no step runs)
    task lf_idle_traffic();
      ahb_op_t ops [$];
      ahb_result_t results [$];
      int sent [$];
      for (int index = 0; index < 6; index++) begin
        int k = random_range(0, 47);
        sent.push_back(k);
        sp_send(sp_word(k, $urandom));
      end
      repeat (10) begin
        bit [15:0] used = mem_addr(REGION_LMEM, random_range(0, 47), random_range(0, 1));
        bit [15:0] scratch = mem_addr(REGION_LMEM, SCRATCH_LMEM + random_range(0, 15), random_range(0, 1));
        case (random_range(0, 3))
          0: ops.push_back(ahb_op(1'b1, used, 3'd2, {2'b00, 14'($urandom), 2'b00, 14'($urandom)}));
          1: ops.push_back(ahb_op(1'b1, scratch, 3'(random_range(0, 2)), $urandom));
          2: ops.push_back(ahb_op(1'b0, scratch, 3'd2, $urandom));
          default: ops.push_back(ahb_op(1'b0, used, 3'd2, $urandom));
        endcase
        if (ops[$].size == 3'd1)
          ops[$].addr = ops[$].addr + 16'(2 * random_range(0, 1));
        else if (ops[$].size == 3'd0)
          ops[$].addr = ops[$].addr + 16'(random_range(0, 3));
      end
      ahb_exec(ops, results);
      foreach (ops[index])
        ahb_judge(ops[index], results[index], 1'b0, 1'b0);
      sp_wait_sent();
      clk_edge_drive(8);
      foreach (ops[index])
        if (ops[index].write)
          mem_check(ops[index].addr & ~16'h3);
      foreach (sent[index])
        mem_check(lmem_s_addr(sent[index], 0));
    endtask

    // Host accesses to lmem across the start edge and through the initial pass and the first rows of
    // iteration 1, the clk cycles in which the sequencer reads lmem. Each round is a flat step of one
    // iteration (TOL = 0xFFFF), started at a chosen clk edge, with a stream of lmem accesses: reads of Y
    // and V0 and of scratch words, and scratch writes. In the first LF_RACE_ROUNDS rounds the stream
    // begins with a write of a new V0, Y or S of a random bus-phase whose address phase ends at the first
    // hclk edge from a time 11.5 to 0.5 clk cycles (in equal steps) before the start edge on, so that it is
    // given the port in the last idle cycle or meets the running step (Requests that meet: AHB access to a
    // memory region and a start edge); a written value that completes is used by the step, and the
    // initial pass currents and the iteration are then recomputed from the memory shadow. The later
    // rounds aim the stream's first address phase at the first cycle after the start edge in which no
    // address phase of an lmem access answered ERROR has ended yet; they go on, up to LF_COVER_ROUNDS,
    // until each of the first 200 cycles has one. Every fourth round begins with idle traffic.
    localparam int LF_RACE_ROUNDS = 12;
    localparam int LF_COVER_ROUNDS = 24;

    task lf_start_race();
      bit covered [200];
      int outcomes [2] = '{0, 0};
      int rounds = 0;
      int missing = 200;
      bit [31:0] old_values [5];
      ahb_write(REG_TOL, 32'hFFFF);
      lf_read_results(old_values);
      while (rounds < LF_RACE_ROUNDS || (missing > 0 && rounds < LF_RACE_ROUNDS + LF_COVER_ROUNDS)) begin
        bit [31:0] new_values [5];
        ahb_op_t first [$];
        int race_outcome;
        bit race = rounds < LF_RACE_ROUNDS;
        int target = 0;
        int edges = 0;
        realtime start_edge = 0.0;
        realtime stream_edge = 0.0;
        step_log_t entry;
        if (rounds % 4 == 0)
          lf_idle_traffic();
        ahb_write(REG_CTRL, 32'h1);
        clk_edge_drive();
        if (race) begin
          int k = random_range(0, 47);
          bit [15:0] addr;
          case (random_range(0, 2))
            0: addr = mem_addr(REGION_LMEM, k, 0);
            1: addr = mem_addr(REGION_LMEM, k, 1);
            default: addr = lmem_s_addr(k, 0);
          endcase
          first.push_back(ahb_op(1'b1, addr, 3'd2, {2'b00, 14'($urandom), 2'b00, 14'($urandom)}));
          edges = 15;
          start_edge = last_clk_edge + real'(edges) * clk_period_ns;
          stream_edge = lf_hclk_edge_after(start_edge - (11.5 - real'(rounds) * 11.0 / real'(LF_RACE_ROUNDS - 1)) *
                                           clk_period_ns);
        end else begin
          // the first start edge, two to nine edges ahead, that has an hclk edge inside the target cycle
          while (covered[target])
            target++;
          edges = 2;
          start_edge = last_clk_edge + 2.0 * clk_period_ns;
          stream_edge = lf_hclk_edge_after(start_edge + (real'(target) * clk_period_ns + 0.25));
          while (edges < 9 && stream_edge > start_edge + real'(target + 1) * clk_period_ns - 0.25) begin
            edges++;
            start_edge = last_clk_edge + real'(edges) * clk_period_ns;
            stream_edge = lf_hclk_edge_after(start_edge + (real'(target) * clk_period_ns + 0.25));
          end
        end
        lf_poll_stop = 1'b0;
        fork
          lf_stream(first, stream_edge);
          begin
            int started = steps_started;
            clk_edge_drive(edges - 1);
            step_request = 1'b1;
            while (steps_started == started)
              clk_edge_drive();
            step_request = 1'b0;
            if (lf_busy_rise_time - start_edge > 0.01 || start_edge - lf_busy_rise_time > 0.01)
              fail($sformatf("race: step started at %t, planned %t", lf_busy_rise_time, start_edge));
            clk_edge_drive(210);
            lf_poll_stop = 1'b1;
          end
        join
        step_wait_end();
        wait_idle();
        entry = step_log[$];
        lf_read_results(new_values);
        lf_judge_polls(old_values, new_values, covered, race_outcome);
        old_values = new_values;
        if (race) begin
          if (race_outcome < 0)
            fail("race: first transfer not judged");
          outcomes[race_outcome]++;
        end
        check_step_counters(entry, 1);
        if ((race && race_outcome == 1) || rounds % 8 == 0) begin
          check_last_iteration();
          lf_check_pass_currents();
        end
        rounds++;
        missing = 0;
        foreach (covered[cycle_index])
          missing += covered[cycle_index] ? 0 : 1;
      end
      clk_edge_drive();
      note($sformatf("start race: %0d rounds, first transfer completed %0d times and answered ERROR %0d times, %0d %s",
                     rounds, outcomes[1], outcomes[0], 200 - missing, "of the first 200 cycles of a step covered"));
      if (missing > 0 || outcomes[0] == 0 || outcomes[1] == 0)
        check_failed($sformatf("start race after %0d rounds: %0d cycles of the first 200 not covered, %0d %s, %0d %s",
                               rounds, missing, outcomes[1], "first transfers completed", outcomes[0],
                               "answered ERROR"));
      check_fault_register();
      check_pending_register();
    endtask
