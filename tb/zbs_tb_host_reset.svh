    // Resets that meet an AHB access (doc/interface.rst, Resets; Requests that meet, "A reset and a transfer";
    // ERROR responses). A trial makes one word access, asserts hresetn, rst_n or both in a chosen cycle of its
    // data phase, and judges the access, the accesses after the reset and the word's value afterwards against
    // the outcomes that the interface description states:
    // - hresetn: an access in flight is abandoned and a write in it may or may not take effect; an address phase
    //   in the first hclk cycle after hresetn rises is taken and answered like any later one; all registers but
    //   FAULT.LOST go on unchanged.
    // - rst_n: an access that ends before rst_n falls is a plain OKAY access. One during which it falls ends OKAY
    //   or ERROR, and in ERROR when it falls in the first hclk cycle of the data phase: the request then cannot
    //   have been answered before the reset takes effect (two clk edges after rst_n falls), since it crosses a
    //   two-flop synchronizer and a register answers in the clk cycle after the request arrives. A write in an
    //   ERROR access may or may not have taken effect; the registers named here take their reset values either
    //   way; memory contents are kept and no other word changes. Every access ends in ERROR until the fabric
    //   side sees the domain ready, and such an ERROR is decided in the hclk domain, so the access has no effect.
    // A sweep steps the reset's cycle from the first cycle of the data phase until the reset falls after the
    // answer, so that it falls in every cycle of the answer, its last one included.

    // trial kinds: the swept access
    localparam int HR_WRITE_TOL = 0;
    localparam int HR_WRITE_CTRL = 1;
    localparam int HR_WRITE_MEM = 2;
    localparam int HR_READ_MEM = 3;
    localparam int HR_READ_TOL = 4;
    localparam int HR_KINDS = 5;

    // accesses after a compute reset: enough for the not-ready time and several OKAY answers
    localparam int HR_SEQUENCE = 10;
    localparam int HR_MAX_CYCLE = 40;
    localparam int HR_RETRIES = 8;
    localparam int HR_LONG_RESET = 10;

    // where a reset fell against the swept access
    localparam int HR_FELL_INSIDE = 0;
    localparam int HR_FELL_LAST = 1;
    localparam int HR_FELL_AFTER = 2;

    bit [15:0] hr_words [$];

    function string hr_kind_name(input int kind);
      case (kind)
        HR_WRITE_TOL: return "write of TOL";
        HR_WRITE_CTRL: return "write of CTRL";
        HR_WRITE_MEM: return "memory write";
        HR_READ_MEM: return "memory read";
        default: return "read of TOL";
      endcase
    endfunction

    function string hr_reset_name(input int which);
      case (which)
        RESET_COMPUTE: return "rst_n";
        RESET_FABRIC: return "hresetn";
        default: return "rst_n and hresetn";
      endcase
    endfunction

    // what a word read returns after a word write of data
    function bit [31:0] hr_view(input bit [15:0] addr, input bit [31:0] data);
      if (addr == REG_TOL)
        return {16'h0, data[15:0]};
      if (addr == REG_CTRL)
        return {31'h0, data[0]};
      return data;
    endfunction

    task hr_current(input bit [15:0] addr, output bit [31:0] value);
      if (addr == REG_TOL) begin
        value = {16'h0, tol_expected};
      end else if (addr == REG_CTRL) begin
        value = {31'h0, ctrl_flat_expected};
      end else begin
        if (!shadow.is_known(addr))
          fail($sformatf("reset trial: 0x%04h not known", addr));
        value = shadow.get(addr);
      end
    endtask

    // the value the compute reset leaves; memory keeps its word
    function bit hr_is_register(input bit [15:0] addr);
      return addr == REG_TOL || addr == REG_CTRL;
    endfunction

    function bit [31:0] hr_reset_value(input bit [15:0] addr);
      return addr == REG_TOL ? {16'h0, TOL_RESET} : 32'h1;
    endfunction

    function bit hr_member(input bit [31:0] value, input bit [31:0] set [$]);
      foreach (set[index])
        if (set[index] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    function string hr_list(input bit [31:0] set [$]);
      string text = "";
      foreach (set[index])
        text = {text, index == 0 ? "" : " or ", $sformatf("0x%08h", set[index])};
      return text;
    endfunction

    // write data whose read view is none of the values in avoid; CTRL has two views, so it avoids the last one
    function bit [31:0] hr_fresh(input bit [15:0] addr, input bit [31:0] avoid [$]);
      bit [31:0] data;
      if (addr == REG_CTRL)
        return {31'($urandom), avoid.size() > 0 ? !avoid[$][0] : 1'($urandom)};
      do
        data = $urandom;
      while (hr_member(hr_view(addr, data), avoid));
      return data;
    endfunction

    function bit [15:0] hr_tol_value();
      bit [15:0] value;
      do
        value = 16'($urandom);
      while (value == TOL_RESET);
      return value;
    endfunction

    function bit [15:0] hr_addr(input int kind);
      case (kind)
        HR_WRITE_TOL, HR_READ_TOL: return REG_TOL;
        HR_WRITE_CTRL: return REG_CTRL;
        default: return hr_words[random_range(0, hr_words.size() - 1)];
      endcase
    endfunction

    task hr_settle(input bit [15:0] addr, input bit [31:0] value);
      if (addr == REG_TOL)
        tol_expected = value[15:0];
      else if (addr == REG_CTRL)
        ctrl_flat_expected = value[0];
      else
        shadow.write(addr, 3'd2, value);
    endtask

    // scratch words of lmem and of each zmem, both halves written so that a change of the neighbour shows
    task hr_prepare();
      hr_words.delete();
      for (int index = 0; index < 3; index++) begin
        hr_words.push_back(mem_addr(REGION_LMEM, SCRATCH_LMEM + 4 * index + random_range(0, 3), random_range(0, 1)));
        hr_words.push_back(mem_addr(index, SCRATCH_ZMEM + random_range(0, 7), random_range(0, 1)));
      end
      foreach (hr_words[index]) begin
        ahb_write(hr_words[index], $urandom);
        ahb_write(hr_words[index] ^ 16'h4, $urandom);
      end
    endtask

    // a reset time in [low, high] that the reset drivers take exactly: each driver looks at its request a fixed
    // time after its clock's edges, and must look once between now and the time
    task hr_reset_time(input int which, input realtime earliest, input realtime latest, output realtime at);
      realtime low = earliest;
      realtime clk_look = last_clk_edge + APPLY_NS > $realtime ? last_clk_edge + APPLY_NS
                                                               : last_clk_edge + clk_period_ns + APPLY_NS;
      realtime hclk_look = last_hclk_edge + APPLY_NS > $realtime ? last_hclk_edge + APPLY_NS
                                                                 : last_hclk_edge + hclk_period_ns + APPLY_NS;
      if (which != RESET_FABRIC && clk_look + 0.2 > low)
        low = clk_look + 0.2;
      if (which != RESET_COMPUTE && hclk_look + 0.2 > low)
        low = hclk_look + 0.2;
      if (latest < low + 0.5)
        fail($sformatf("reset trial: no room for the reset between %t and %t", low, latest));
      at = random_time(low, latest - low);
    endtask

    // called at an hclk edge at which the master takes a job, so that its address phase ends at the next edge:
    // the reset falls in data-phase cycle `cycle`, counted in hclk cycles from that edge for hresetn and for both
    // resets, and in clk cycles from the first clk edge after it for rst_n. rst_n is released just after an hclk
    // edge, so that the accesses after it can begin in the first hclk cycle after it rises; alone, it is held
    // low for its minimum length in even cycles and for HR_LONG_RESET clk cycles more in odd ones, which outlasts
    // the swept access's ERROR answer
    task hr_reset_in_cycle(input int which, input int cycle);
      realtime at;
      @(posedge hclk);
      if (which == RESET_COMPUTE) begin
        repeat (cycle + 1) @(posedge clk);
        #(DRIVE_NS);
        hr_reset_time(which, $realtime + 0.2, last_clk_edge + clk_period_ns - 0.3, at);
      end else begin
        repeat (cycle) @(posedge hclk);
        #(DRIVE_NS);
        hr_reset_time(which, $realtime + 0.2, last_hclk_edge + hclk_period_ns - 0.3, at);
      end
      if (which != RESET_FABRIC)
        request_compute_reset(at, which == RESET_COMPUTE && cycle % 2 == 1 ? HR_LONG_RESET : 0, 1'b1);
      if (which != RESET_COMPUTE)
        request_fabric_reset(at);
    endtask

    // reads and writes of one word in turn, ending on a read. ERROR is allowed only before the first OKAY, and an
    // access answered ERROR has no effect; `allowed` holds the values the word may have before the first access
    // and is left with the value it has at the end
    task hr_check_sequence(input ahb_op_t ops [$], input ahb_result_t results [$], inout bit [31:0] allowed [$],
                           input string label, output int first_okay);
      first_okay = -1;
      foreach (ops[index]) begin
        bit [15:0] addr = ops[index].addr;
        if (results[index].aborted) begin
          check_failed($sformatf("%s: access %0d to 0x%04h abandoned", label, index, addr));
          continue;
        end
        if (results[index].error) begin
          if (first_okay >= 0)
            check_failed($sformatf("%s: access %0d to 0x%04h answered ERROR after access %0d was OKAY", label, index,
                                   addr, first_okay));
          continue;
        end
        if (first_okay < 0)
          first_okay = index;
        if (ops[index].write) begin
          allowed.delete();
          allowed.push_back(hr_view(addr, ops[index].wdata));
        end else begin
          if (!hr_member(results[index].rdata, allowed))
            check_failed($sformatf("%s: read %0d of 0x%04h returned 0x%08h, expected %s", label, index, addr,
                                   results[index].rdata, hr_list(allowed)));
          allowed.delete();
          allowed.push_back(results[index].rdata);
        end
      end
    endtask

    // the accesses after a compute reset, from before the domain is ready until well after it. Begun in the first
    // hclk cycle after the reset rises, the first is answered ERROR: the domain is ready two cycles after the
    // reset ends, and the fabric side sees it two hclk edges later. `straddled` tells that an ERROR came before
    // the first OKAY, which is then the first access once the domain is ready.
    task hr_ready_sequence(input bit [15:0] addr, inout bit [31:0] allowed [$], input bit read_first,
                           input int start, input string label, output bit straddled);
      ahb_op_t ops [$];
      ahb_result_t results [$];
      bit [31:0] used [$];
      int first_okay;
      used = allowed;
      for (int index = 0; index < HR_SEQUENCE; index++) begin
        if ((index % 2 == 0) == read_first) begin
          ops.push_back(ahb_op(1'b0, addr, 3'd2, $urandom));
        end else begin
          bit [31:0] data = hr_fresh(addr, addr == REG_CTRL ? allowed : used);
          used.push_back(hr_view(addr, data));
          ops.push_back(ahb_op(1'b1, addr, 3'd2, data));
        end
      end
      if (ops[$].write)
        ops.push_back(ahb_op(1'b0, addr, 3'd2, $urandom));
      ahb_exec(ops, results, start);
      hr_check_sequence(ops, results, allowed, label, first_okay);
      if (first_okay < 0)
        fail($sformatf("%s: all %0d accesses after the reset answered ERROR", label, ops.size()));
      if (first_okay == 0 && start != START_NEXT)
        check_failed($sformatf("%s: an access in the first hclk cycle after the reset rose answered OKAY", label));
      straddled = first_okay > 0;
    endtask

    // one trial; `fell` tells where the reset fell against the access's answer
    task hr_trial(input int which, input int kind, input int cycle, output int fell, output bit straddled);
      bit write = kind == HR_WRITE_TOL || kind == HR_WRITE_CTRL || kind == HR_WRITE_MEM;
      bit [15:0] addr;
      bit [31:0] prior;
      bit [31:0] data;
      bit [31:0] written;
      bit [31:0] allowed [$];
      bit [31:0] avoid [$];
      bit in_data;
      bit last;
      ahb_result_t result;
      ahb_op_t ops [$];
      ahb_result_t results [$];
      int first_okay;
      string label;
      straddled = 1'b0;

      // registers away from their reset values, so that the compute reset shows in them
      if (which != RESET_FABRIC) begin
        if (kind == HR_WRITE_TOL || kind == HR_READ_TOL)
          ahb_write(REG_TOL, {16'h0, hr_tol_value()});
        if (kind == HR_WRITE_CTRL)
          ahb_write(REG_CTRL, 32'h0);
      end
      addr = hr_addr(kind);
      hr_current(addr, prior);
      avoid.push_back(prior);
      data = write ? hr_fresh(addr, avoid) : $urandom;
      written = hr_view(addr, data);
      label = $sformatf("%s in cycle %0d of a %s at 0x%04h", hr_reset_name(which), cycle, hr_kind_name(kind), addr);

      clk_edge_drive(random_range(0, 4));
      @(posedge hclk);
      fork
        hr_reset_in_cycle(which, cycle);
        ahb_access(write, addr, 3'd2, data, result);
      join

      // the swept access
      if (which == RESET_COMPUTE) begin
        if (result.aborted)
          check_failed($sformatf("%s: abandoned with hresetn high", label));
        if (hr_is_register(addr))
          allowed.push_back(hr_reset_value(addr));
        else if (write && !result.error)
          allowed.push_back(written);
        else
          allowed.push_back(prior);
        if (write && result.error && !hr_is_register(addr))
          allowed.push_back(written);
        hr_ready_sequence(addr, allowed, random_range(0, 1),
                          rst_done < rst_posted ? START_AFTER_COMPUTE_RESET : START_NEXT, label, straddled);
        wait_resets();
        if (result.end_time < rst_fall_time && result.error)
          check_failed($sformatf("%s: ERROR, though it ended before rst_n fell", label));
        else if (rst_fall_time < result.address_time + hclk_period_ns && !result.error)
          check_failed($sformatf("%s: OKAY, though rst_n fell in the first hclk cycle of its data phase", label));
        else if (!result.error && !write && result.rdata != prior)
          check_failed($sformatf("%s: read 0x%08h, expected 0x%08h", label, result.rdata, prior));
      end else begin
        if (!result.aborted) begin
          if (result.error)
            check_failed($sformatf("%s: ERROR, though it ended before hresetn fell", label));
          else if (!write && result.rdata != prior)
            check_failed($sformatf("%s: read 0x%08h, expected 0x%08h", label, result.rdata, prior));
        end
        if (which == RESET_BOTH && hr_is_register(addr)) begin
          allowed.push_back(hr_reset_value(addr));
        end else if (write && !result.aborted && !result.error) begin
          allowed.push_back(written);
        end else begin
          allowed.push_back(prior);
          if (write && result.aborted)
            allowed.push_back(written);
        end
        if (which == RESET_BOTH) begin
          // from the first hclk cycle after hresetn rises: ERROR while the compute domain is not ready
          hr_ready_sequence(addr, allowed, random_range(0, 1), START_AFTER_FABRIC_RESET, label, straddled);
          wait_resets();
        end else begin
          // an address phase in the first hclk cycle after hresetn rises: a write of a third value, or a read
          if (cycle % 2 == 1) begin
            avoid = allowed;
            ops.push_back(ahb_op(1'b1, addr, 3'd2, hr_fresh(addr, avoid)));
          end else begin
            ops.push_back(ahb_op(1'b0, addr, 3'd2, $urandom));
          end
          ops.push_back(ahb_op(1'b0, addr, 3'd2, $urandom));
          ahb_exec(ops, results, START_AFTER_FABRIC_RESET);
          wait_resets();
          foreach (results[index])
            if (results[index].error || results[index].aborted)
              check_failed($sformatf("%s: access %0d in the first hclk cycles after hresetn: %s, expected OKAY",
                                     label, index, results[index].aborted ? "abandoned" : "ERROR"));
          hr_check_sequence(ops, results, allowed, {label, ", first cycle after hresetn"}, first_okay);
        end
      end
      in_data = which == RESET_COMPUTE ? hr_compute_fall_in_data : hr_fabric_fall_in_data;
      last = which == RESET_COMPUTE ? hr_compute_fall_last : hr_fabric_fall_last;
      fell = !in_data ? HR_FELL_AFTER : last ? HR_FELL_LAST : HR_FELL_INSIDE;

      // later: the word keeps its value, so nothing of the interrupted access lands after the accesses above
      clk_edge_drive(random_range(0, 30));
      ahb_access(1'b0, addr, 3'd2, $urandom, result);
      if (result.error || result.aborted)
        check_failed($sformatf("%s: read afterwards answered %s", label, result.error ? "ERROR" : "abandoned"));
      else if (allowed.size() != 1 || result.rdata != allowed[0])
        check_failed($sformatf("%s: 0x%04h reads 0x%08h afterwards, expected %s", label, addr, result.rdata,
                               hr_list(allowed)));
      hr_settle(addr, result.rdata);

      // the other words: neighbouring memory half, the registers, LOST after both resets
      if (!hr_is_register(addr))
        mem_check(addr ^ 16'h4);
      reg_check(REG_TOL, {16'h0, tol_expected});
      reg_check(REG_CTRL, {31'h0, ctrl_flat_expected});
      if (which == RESET_BOTH)
        reg_check(REG_FAULT, 32'h0, 32'h20);
    endtask

    // the reset's cycle stepped over the access's answer until it falls after it; the number of wait states
    // depends on the phase of the clocks, so a sweep that passes the last cycle without a trial in it goes back.
    // The loop ends on a flag: in Verilator 5.046 a loop left by break loses the updates of its scalar locals.
    task hr_sweep(input int which, input int kind);
      int counts [3] = '{0, 0, 0};
      int trials = 0;
      int retries = 0;
      int cycle = 0;
      int last_cycle = -1;
      int straddles = 0;
      int fell = HR_FELL_INSIDE;
      bit straddled = 1'b0;
      bit done = 1'b0;
      while (!done) begin
        hr_trial(which, kind, cycle, fell, straddled);
        counts[fell]++;
        if (straddled)
          straddles++;
        trials++;
        if (fell == HR_FELL_LAST)
          last_cycle = cycle;
        if (fell == HR_FELL_AFTER && counts[HR_FELL_LAST] > 0) begin
          done = 1'b1;
        end else if (fell == HR_FELL_AFTER && retries >= HR_RETRIES) begin
          check_failed($sformatf("%s over a %s: no trial fell in the last cycle of the answer", hr_reset_name(which),
                                 hr_kind_name(kind)));
          done = 1'b1;
        end else begin
          if (fell == HR_FELL_AFTER) begin
            retries++;
            cycle = cycle > 1 ? cycle - 2 : 0;
          end
          cycle++;
          if (cycle > HR_MAX_CYCLE)
            fail($sformatf("%s over a %s: the reset still fell inside the answer in cycle %0d", hr_reset_name(which),
                           hr_kind_name(kind), HR_MAX_CYCLE));
        end
      end
      if (which != RESET_FABRIC && straddles == 0)
        check_failed($sformatf("%s over a %s: no trial reached the first access once the compute domain is ready",
                               hr_reset_name(which), hr_kind_name(kind)));
      note($sformatf("%s over a %s: %0d trials, %0d inside the answer, %0d in its last cycle (cycle %0d), %0d after it%s",
                     hr_reset_name(which), hr_kind_name(kind), trials, counts[HR_FELL_INSIDE], counts[HR_FELL_LAST],
                     last_cycle, counts[HR_FELL_AFTER],
                     which == RESET_FABRIC ? "" : $sformatf("; %0d reached the first access once ready", straddles)));
    endtask

    task host_reset_sweeps(input int which);
      hr_prepare();
      for (int kind = 0; kind < HR_KINDS; kind++)
        hr_sweep(which, kind);
    endtask
