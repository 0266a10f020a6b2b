  // only the agents below write the block's inputs. The bench posts requests at DRIVE_NS after an edge, and each
  // agent applies them at APPLY_NS; writes from class methods do not wake the design's logic in the simulator.
  localparam realtime APPLY_NS = 1.5;
  localparam realtime RELEASE_NS = 1.25;

  // set-point stream: beats leave the queue in order, each held until accepted or withdrawn for a cycle
  bit [63:0] sp_queue [$];
  int sp_gap_max = 0;
  int sp_withdraw_percent = 0;
  int sp_queued = 0;
  bit sp_manual = 1'b0;
  bit sp_manual_valid = 1'b0;
  bit [63:0] sp_manual_data = 64'h0;

  task automatic sp_driver();
    int gap = 0;
    bit accepted;
    bit manual = 1'b0;
    forever begin
      @(posedge clk);
      accepted = sp_valid && sp_ready && !manual;
      #(APPLY_NS);
      if (sp_manual) begin
        manual = 1'b1;
        sp_valid = sp_manual_valid;
        sp_data = sp_manual_valid ? sp_manual_data : {$urandom, $urandom};
        continue;
      end
      if (manual) begin
        manual = 1'b0;
        sp_valid = 1'b0;
      end
      if (accepted) begin
        void'(sp_queue.pop_front());
        gap = random_range(0, sp_gap_max);
      end
      if (sp_valid && !accepted) begin
        if ($urandom_range(99, 0) < sp_withdraw_percent) begin
          sp_valid = 1'b0;
          sp_data = {$urandom, $urandom};
        end
        continue;
      end
      if (gap > 0 || sp_queue.size() == 0) begin
        if (gap > 0)
          gap--;
        sp_valid = 1'b0;
        sp_data = {$urandom, $urandom};
      end else begin
        sp_valid = 1'b1;
        sp_data = sp_queue[0];
      end
    end
  endtask

  // voltage stream: vo_ready patterns, and one long hold late in each step's stream
  localparam int VO_ALWAYS = 0;
  localparam int VO_RANDOM = 1;
  localparam int VO_HOLDS = 2;
  int vo_mode = VO_ALWAYS;
  int vo_hold_beat = -1;
  int vo_hold_cycles = 0;

  task automatic vo_driver();
    int hold = 0;
    bit held_this_step = 1'b0;
    int step_seen = 0;
    forever begin
      @(posedge clk);
      #(APPLY_NS);
      if (step_seen != steps_started) begin
        step_seen = steps_started;
        held_this_step = 1'b0;
      end
      if (hold > 0) begin
        hold--;
        vo_ready = 1'b0;
        continue;
      end
      if (vo_hold_beat >= 0 && !held_this_step && step_busy && beat_count >= vo_hold_beat) begin
        held_this_step = 1'b1;
        hold = vo_hold_cycles;
        vo_ready = 1'b0;
        continue;
      end
      case (vo_mode)
        VO_ALWAYS: vo_ready = 1'b1;
        VO_RANDOM: vo_ready = 1'($urandom);
        default: begin
          if ($urandom_range(99, 0) < 2) begin
            hold = random_range(40, 300);
            vo_ready = 1'b0;
          end else begin
            vo_ready = 1'b1;
          end
        end
      endcase
    end
  endtask

  // step control; the driver can also raise step_start itself in a given clk cycle after rst_n rises
  bit step_request = 1'b0;
  int step_after_release = -1;
  int release_edge = 0;

  task automatic step_driver();
    forever begin
      @(posedge clk);
      #(APPLY_NS);
      if (rst_rise_time > last_clk_edge)
        release_edge = int'(cycle);
      if (step_after_release >= 0 && rst_n && rst_rise_time > rst_fall_time &&
          int'(cycle) - release_edge == step_after_release) begin
        step_request = 1'b1;
        step_after_release = -1;
      end
      step_start = step_request;
    end
  endtask

  // bus master: a job is a list of pipelined transfers, the next address phase overlapping the current data phase
  localparam int START_NEXT = 0;
  localparam int START_AFTER_FABRIC_RESET = 1;
  localparam int START_AFTER_COMPUTE_RESET = 2;
  localparam int AHB_WAIT_LIMIT = 400;

  ahb_op_t job_ops [$];
  ahb_result_t job_results [$];
  int job_start = START_NEXT;
  realtime job_posted_time = 0.0;
  int jobs_posted = 0;
  int jobs_done = 0;

  task automatic ahb_drive_address(input ahb_op_t op);
    ahb_hsel = op.sel;
    ahb_htrans = op.trans;
    ahb_hwrite = op.write;
    ahb_hsize = op.size;
    ahb_haddr = op.addr;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_haddr = 16'($urandom);
  endtask

  // runs the job from the current cycle; hresetn abandons what is left
  task automatic ahb_run();
    int next = 0;
    int data = -1;
    int waits = 0;
    realtime data_time = 0.0;
    ahb_result_t result;
    job_results.delete();
    forever begin
      if (next < job_ops.size())
        ahb_drive_address(job_ops[next]);
      else
        ahb_drive_idle();
      ahb_hwdata = (data >= 0 && job_ops[data].write) ? job_ops[data].wdata : $urandom;
      other_phase = data >= 0 && !job_ops[data].sel && job_ops[data].trans[1];
      other_ready = !other_phase || waits >= job_ops[data].other_waits;
      @(posedge hclk);
      if (!hresetn)
        break;
      if (data >= 0) begin
        if (ahb_hready) begin
          result.error = job_ops[data].sel && job_ops[data].trans[1] && ahb_hresp;
          result.aborted = 1'b0;
          result.rdata = ahb_hrdata;
          result.waits = waits;
          result.address_time = data_time;
          result.end_time = $realtime;
          job_results.push_back(result);
          data = -1;
          waits = 0;
        end else begin
          waits++;
          if (waits > AHB_WAIT_LIMIT)
            fail($sformatf("AHB transfer at 0x%04h still in its data phase after %0d wait states",
                           job_ops[data].addr, waits));
        end
      end
      if (ahb_hready) begin
        if (next < job_ops.size()) begin
          data = next;
          next++;
          data_time = $realtime;
        end else if (data < 0) begin
          break;
        end
      end
      #(APPLY_NS);
    end
    while (job_results.size() < job_ops.size()) begin
      result.error = 1'b0;
      result.aborted = 1'b1;
      result.rdata = 32'h0;
      result.waits = waits;
      result.address_time = data_time;
      result.end_time = $realtime;
      job_results.push_back(result);
    end
    #(APPLY_NS);
    ahb_drive_idle();
    other_phase = 1'b0;
    other_ready = 1'b1;
  endtask

  task automatic ahb_master();
    forever begin
      @(posedge hclk);
      #(APPLY_NS);
      if (jobs_done < jobs_posted) begin
        if (job_start == START_AFTER_FABRIC_RESET) begin
          if (hrst_rise_time <= job_posted_time)
            continue;
          if (hrst_rise_time < last_hclk_edge)
            fail("bus job missed the first hclk cycle after hresetn rose");
        end
        if (job_start == START_AFTER_COMPUTE_RESET) begin
          if (rst_rise_time <= job_posted_time)
            continue;
          if (rst_rise_time < last_hclk_edge)
            fail("bus job missed the first hclk cycle after rst_n rose");
        end
        ahb_run();
        jobs_done++;
      end
    end
  endtask

  // resets: asserted at a requested time, released once the minimum length has passed
  int rst_posted = 0;
  int rst_done = 0;
  realtime rst_assert_time = 0.0;
  int rst_extra = 0;
  bit rst_release_on_hclk = 1'b0;
  int hrst_posted = 0;
  int hrst_done = 0;
  realtime hrst_assert_time = 0.0;
  int hrst_extra = 0;

  // rst_n low for at least 4 clk and 3 hclk edges. A release on hclk comes RELEASE_NS after the edge, before the
  // bus job that waits for it looks, or 0.5 ns before a clk edge that lies within 0.3 ns of that point, since at
  // a 2:1 clock ratio the clk edges can stay that close to the hclk edges for hundreds of cycles.
  task automatic compute_reset_driver();
    realtime clk_next;
    realtime release_at;
    forever begin
      @(posedge clk);
      #(APPLY_NS);
      if (rst_done < rst_posted && rst_assert_time < $realtime + clk_period_ns) begin
        if (rst_assert_time > $realtime)
          #(rst_assert_time - $realtime);
        rst_n = 1'b0;
        do begin
          @(posedge clk);
          #(RELEASE_NS);
        end while (rst_low_clk < 4 + rst_extra || rst_low_hclk < 3);
        if (rst_release_on_hclk) begin
          @(posedge hclk);
          // a clk edge at this instant may not be in last_clk_edge yet
          clk_next = last_clk_edge + clk_period_ns;
          if (clk_next < $realtime + 0.1)
            clk_next += clk_period_ns;
          release_at = $realtime + RELEASE_NS;
          if (clk_next - release_at < 0.3 && release_at - clk_next < 0.3)
            release_at = clk_next - 0.5;
          #(release_at - $realtime);
        end
        rst_n = 1'b1;
        rst_done++;
      end
    end
  endtask

  // hresetn low for at least 2 hclk and 4 clk edges, released just after an hclk edge as AHB-Lite requires
  task automatic fabric_reset_driver();
    forever begin
      @(posedge hclk);
      #(APPLY_NS);
      if (hrst_done < hrst_posted && hrst_assert_time < $realtime + hclk_period_ns) begin
        if (hrst_assert_time > $realtime)
          #(hrst_assert_time - $realtime);
        hresetn = 1'b0;
        do begin
          @(posedge hclk);
          #(RELEASE_NS);
        end while (hrst_low_hclk < 2 + hrst_extra || hrst_low_clk < 4);
        hresetn = 1'b1;
        hrst_done++;
      end
    end
  endtask

  // test ports: test_mode and scan_en change after a clk edge, scan_in after each edge of its chain's clock
  bit test_mode_request = 1'b0;
  bit scan_en_request = 1'b0;
  bit scan_in_random = 1'b0;

  task automatic test_port_driver();
    forever begin
      @(posedge clk);
      #(APPLY_NS);
      test_mode = test_mode_request;
      scan_en = scan_en_request;
      if (scan_in_random)
        scan_in[6:0] = 7'($urandom);
    end
  endtask

  task automatic scan_hclk_driver();
    forever begin
      @(posedge hclk);
      #(APPLY_NS);
      if (scan_in_random)
        scan_in[7] = 1'($urandom);
    end
  endtask

  initial sp_driver();
  initial vo_driver();
  initial step_driver();
  initial ahb_master();
  initial compute_reset_driver();
  initial fabric_reset_driver();
  initial test_port_driver();
  initial scan_hclk_driver();

  function automatic bit [63:0] sp_word(input int k, input bit [31:0] s);
    return {24'($urandom), 8'(k), s};
  endfunction

  // rising edges of either clock within margin of a time
  function automatic bit near_edge(input realtime time_ns, input real margin_ns);
    real since_clk = time_ns - last_clk_edge;
    real since_hclk = time_ns - last_hclk_edge;
    while (since_clk >= clk_period_ns)
      since_clk -= clk_period_ns;
    while (since_hclk >= hclk_period_ns)
      since_hclk -= hclk_period_ns;
    return since_clk < margin_ns || clk_period_ns - since_clk < margin_ns ||
           since_hclk < margin_ns || hclk_period_ns - since_hclk < margin_ns;
  endfunction

  // reset times seen at the ports
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  realtime hrst_fall_time = 0.0;
  realtime hrst_rise_time = 0.0;

  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;
  always @(negedge hresetn) hrst_fall_time = $realtime;
  always @(posedge hresetn) hrst_rise_time = $realtime;

  // after a release: two clk edges to crst_n, two to cready, two hclk edges to the front end, and the answer
  localparam real READY_NS = 160.0;
  localparam real DEEP_RESET_NS = 120.0;

  // indices above 47 whose low six bits name a bus-phase
  localparam int ALIAS_BITS [4] = '{8'h40, 8'h80, 8'hC0, 8'h30};

  // scratch words that no step reads or writes
  localparam int SCRATCH_LMEM = 112;
  localparam int SCRATCH_ZMEM = 408;

  // AHB traffic runs until stopped
  bit traffic_stop = 1'b0;

  // which reset a sweep applies
  localparam int RESET_COMPUTE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;
