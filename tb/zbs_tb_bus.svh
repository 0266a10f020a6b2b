    // a bus job, run by the master from the next hclk cycle (or the first after a reset release)
    task ahb_exec(input ahb_op_t ops [$], output ahb_result_t results [$], input int start = START_NEXT);
      if (jobs_done != jobs_posted)
        fail("two bus jobs at once");
      job_ops = ops;
      job_start = start;
      job_posted_time = $realtime;
      jobs_posted++;
      while (jobs_done < jobs_posted)
        @(posedge hclk);
      results = job_results;
    endtask

    task ahb_access(input bit write, input bit [15:0] addr, input bit [2:0] size, input bit [31:0] wdata,
                    output ahb_result_t result, input int start = START_NEXT);
      ahb_op_t ops [$];
      ahb_result_t results [$];
      ops.push_back(ahb_op(write, addr, size, wdata));
      ahb_exec(ops, results, start);
      result = results[0];
    endtask

    // effects of a completed OKAY write on the shadows
    task note_write(input bit [15:0] addr, input bit [2:0] size, input bit [31:0] data);
      if (mem_region(addr) >= 0) begin
        shadow.write(addr, size, data);
      end else if (addr == REG_CTRL) begin
        ctrl_flat_expected = data[0];
      end else if (addr == REG_TOL) begin
        tol_expected = data[15:0];
      end else if (addr == REG_FAULT) begin
        fault_cleared(data);
      end
    endtask

    task ahb_write(input bit [15:0] addr, input bit [31:0] data, input bit [2:0] size = 3'd2);
      ahb_result_t result;
      ahb_access(1'b1, addr, size, data, result);
      if (result.aborted)
        check_failed($sformatf("AHB write 0x%04h abandoned by hresetn", addr));
      else if (result.error)
        check_failed($sformatf("AHB write 0x%04h size %0d: ERROR, expected OKAY", addr, size));
      else
        note_write(addr, size, data);
    endtask

    task ahb_read(input bit [15:0] addr, output bit [31:0] data, input bit [2:0] size = 3'd2);
      ahb_result_t result;
      string message;
      ahb_access(1'b0, addr, size, $urandom, result);
      data = result.rdata;
      if (result.aborted)
        check_failed($sformatf("AHB read 0x%04h abandoned by hresetn", addr));
      else if (result.error)
        check_failed($sformatf("AHB read 0x%04h size %0d: ERROR, expected OKAY", addr, size));
      else if (mem_region(addr) >= 0 && !shadow.check(addr & ~16'h3, 3'd2, data, message))
        check_failed(message);
    endtask

    task ahb_expect_error(input bit write, input bit [15:0] addr, input bit [2:0] size,
                          input bit [31:0] wdata = 32'h0);
      ahb_result_t result;
      ahb_access(write, addr, size, wdata, result);
      if (!result.error)
        check_failed($sformatf("AHB %s 0x%04h size %0d: OKAY, expected ERROR", write ? "write" : "read", addr, size));
    endtask

    task reg_check(input bit [15:0] addr, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFFFFFF);
      bit [31:0] value;
      ahb_read(addr, value);
      if (((value ^ expected) & mask) != 32'h0)
        check_failed($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, value, expected,
                               mask));
    endtask

    task mem_check(input bit [15:0] addr);
      bit [31:0] value;
      ahb_read(addr, value);
    endtask

    // after a reset: ERROR until the compute domain is ready, then OKAY
    task wait_ahb_ready(input int tries = 60);
      ahb_result_t result;
      for (int attempt = 0; attempt < tries; attempt++) begin
        ahb_access(1'b0, REG_ID, 3'd2, 32'h0, result);
        if (!result.error && !result.aborted) begin
          if (result.rdata != ID_VALUE)
            check_failed($sformatf("ID reads 0x%08h after reset", result.rdata));
          return;
        end
      end
      fail($sformatf("AHB answers ERROR %0d times after reset", tries));
    endtask

    task check_fault_register();
      bit [31:0] value;
      ahb_read(REG_FAULT, value);
      for (int lane = 0; lane < 3; lane++)
        if (!expect_bit(lane_fault_expected[lane], value[lane]))
          check_failed($sformatf("FAULT = 0x%02h: lane %0d bit, expected %0d", value, lane, lane_fault_expected[lane]));
      if (!expect_bit(badidx_expected, value[4]))
        check_failed($sformatf("FAULT = 0x%02h: BADIDX, expected %0d", value, badidx_expected));
      if (!expect_bit(lost_expected, value[5]))
        check_failed($sformatf("FAULT = 0x%02h: LOST, expected %0d", value, lost_expected));
      if (!expect_bit(overrun_expected, value[6]))
        check_failed($sformatf("FAULT = 0x%02h: OVERRUN, expected %0d", value, overrun_expected));
      if (value[3] || value[31:7] != 25'h0)
        check_failed($sformatf("FAULT = 0x%08h: undefined bits set", value));
      if (step_fault != |value[2:0] && !step_busy)
        check_failed($sformatf("step_fault = %0d with FAULT = 0x%02h", step_fault, value));
      for (int lane = 0; lane < 3; lane++)
        lane_fault_expected[lane] = value[lane];
      if (badidx_expected == 2)
        badidx_expected = value[4];
      if (lost_expected == 2)
        lost_expected = value[5];
      if (overrun_expected == 2)
        overrun_expected = value[6];
    endtask

    task check_pending_register();
      bit [31:0] low;
      bit [31:0] high;
      bit [47:0] pending;
      ahb_read(REG_PENDING0, low);
      ahb_read(REG_PENDING1, high);
      pending = {high[15:0], low};
      if (high[31:16] != 16'h0)
        check_failed($sformatf("PENDING1 = 0x%08h: bits 31:16 set", high));
      for (int k = 0; k < 48; k++)
        if (!expect_bit(pend_state[k], pending[k]))
          check_failed($sformatf("pending[%0d] = %0d, expected %0d", k, pending[k], pend_state[k]));
    endtask
