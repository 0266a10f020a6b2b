module zbs_seq (
  input  wire        clk,
  input  wire        crst_n,
  input  wire        scan_en,

  input  wire        step_start,
  output reg         step_busy,
  output reg         step_done,
  output wire        step_end,
  output reg         step_converged,
  output wire        cready,
  output wire        start,
  input  wire        flat,
  input  wire [15:0] tol,
  input  wire        step_fault,
  output reg  [15:0] tol_step,

  output reg         iter_start,
  output reg         iter_end,
  output reg         load_latency_valid,
  output reg  [7:0]  load_latency,
  output reg         final_saturated,
  output reg  [3:0]  final_iterations,

  output reg         sp_hold,
  output wire        sp_clear_valid,
  output wire [5:0]  sp_clear_k,
  output wire        sp_grant,
  input  wire        sp_wr_req,
  input  wire [5:0]  sp_wr_k,
  input  wire [31:0] sp_wr_s,
  input  wire        sp_wr_staging,
  input  wire [47:0] sp_pending,

  output wire        vo_push,
  output wire [63:0] vo_push_data,
  input  wire [2:0]  vo_free,
  input  wire        vo_pop,

  input  wire        mem_req,
  input  wire [2:0]  mem_sel,
  input  wire        mem_write,
  input  wire [8:0]  mem_addr,
  input  wire [31:0] mem_wdata,
  input  wire [7:0]  mem_byte_en,
  output wire        mem_grant,

  output wire        lane_valid,
  output wire        lane_first,
  output wire        lane_last,
  output wire        lane_half,
  output wire        row_check,

  output reg  [1:0]  imem_capture_en,
  output wire        spine_en,
  output wire        spine_buffer,
  output wire        spine_half,
  output wire        lane_current_en,

  output wire [31:0] row_v0_0,
  output wire [31:0] row_v0_1,
  output wire [31:0] row_v0_2,
  input  wire [31:0] rowfin_v_0,
  input  wire [31:0] rowfin_v_1,
  input  wire [31:0] rowfin_v_2,
  input  wire [2:0]  rowfin_sat,

  output wire        conv_valid,
  output wire        conv_first,
  output wire [31:0] conv_v_new,
  output wire [31:0] conv_v_old,
  input  wire        conv_converged,

  output wire        load_valid,
  output wire [31:0] load_v,
  output wire [31:0] load_y,
  output wire [31:0] load_s,
  input  wire        load_out_valid,
  input  wire [5:0]  load_out_k,
  input  wire [31:0] load_out_i,

  output reg  [2:0]  zmem_men,
  output reg  [2:0]  zmem_wen,
  output reg  [2:0]  zmem_ren,
  output reg  [8:0]  zmem0_addr,
  output reg  [8:0]  zmem1_addr,
  output reg  [8:0]  zmem2_addr,
  output wire [63:0] zmem_din,
  output wire [63:0] zmem_bm,
  input  wire [63:0] zmem0_dout,
  input  wire [63:0] zmem1_dout,
  input  wire [63:0] zmem2_dout,
  output reg  [63:0] zmem0_capture,
  output reg  [63:0] zmem1_capture,
  output reg  [63:0] zmem2_capture,

  output reg  [1:0]  imem_men,
  output reg  [1:0]  imem_wen,
  output reg  [1:0]  imem_ren,
  output reg  [5:0]  imem0_addr,
  output reg  [5:0]  imem1_addr,
  output wire [63:0] imem0_din,
  output wire [63:0] imem1_din,
  output wire [63:0] imem0_bm,
  output wire [63:0] imem1_bm,

  output reg         vmem_men,
  output reg         vmem_wen,
  output reg         vmem_ren,
  output reg  [5:0]  vmem_addr,
  output wire [63:0] vmem_din,
  output wire [63:0] vmem_bm,
  input  wire [63:0] vmem_dout,
  output reg  [63:0] vmem_capture,

  output reg         lmem_men,
  output reg         lmem_wen,
  output reg         lmem_ren,
  output reg  [7:0]  lmem_addr,
  output wire [63:0] lmem_din,
  output wire [63:0] lmem_bm,
  input  wire [63:0] lmem_dout,
  output reg  [63:0] lmem_capture
);

  localparam ITERATION_CAP = 4'd6;

  localparam PHASE_IDLE = 3'd0;
  localparam PHASE_WAIT = 3'd1;
  localparam PHASE_PASS = 3'd2;
  localparam PHASE_DRAIN = 3'd3;
  localparam PHASE_ITER = 3'd4;
  localparam PHASE_TAIL = 3'd5;
  localparam PHASE_OUT = 3'd6;

  localparam SEL_IMEM0 = 3'd3;
  localparam SEL_IMEM1 = 3'd4;
  localparam SEL_VMEM = 3'd5;
  localparam SEL_LMEM = 3'd6;

  reg  [2:0]  phase;
  reg  [1:0]  ready_shift;
  reg         wait_count;
  reg         flat_step;

  // ready two cycles after the compute reset ends
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      ready_shift <= 2'b00;
    end else begin
      ready_shift <= {ready_shift[0], 1'b1};
    end
  end

  assign cready = ready_shift[1];
  assign start = step_start & !step_busy & cready;

  // initial pass: three slots per bus-phase k; slot 0 reads lmem word k (and vmem k),
  // slot 1 reads lmem word 64+k, slot 2 copies the staging S of k-1 if it was pending.
  // the data of k-1 is taken from the capture registers in the slots of k.
  reg  [5:0]  pass_k;
  reg  [2:0]  pass_slot;
  reg         pass_has_k;
  reg         pass_has_previous;
  reg         pending_current;
  reg         pending_previous;

  wire        in_pass = (phase == PHASE_PASS);
  wire [5:0]  pass_k_previous = pass_k - 6'd1;
  wire        pass_slot0 = in_pass & pass_slot[0];
  wire        pass_slot1 = in_pass & pass_slot[1];
  wire        pass_slot2 = in_pass & pass_slot[2];
  wire        pass_end = pass_slot2 & !pass_has_k;
  wire        pass_copy = pass_slot2 & pass_has_previous & pending_previous;
  wire        pass_operands = pass_slot0 & pass_has_previous;
  wire        pass_result = pass_slot1 & pass_has_previous;
  wire        pass_drained = (phase == PHASE_DRAIN) & load_out_valid & (load_out_k == 6'd47);
  wire [63:0] pending_word = {16'd0, sp_pending};

  assign sp_clear_valid = pass_copy;
  assign sp_clear_k = pass_k_previous;

  // iteration issue stage: one column a cycle, 17 rows
  reg         issue_valid;
  reg  [4:0]  issue_row;
  reg  [5:0]  issue_col;
  reg  [8:0]  issue_zword;
  reg  [5:0]  issue_kbase;
  reg         issue_buffer;
  reg  [3:0]  iteration;

  wire        issue_check = (issue_row == 5'd16);
  wire        issue_row_end = (issue_col == 6'd47);
  wire        issue_iteration_end = issue_valid & issue_row_end & issue_check;
  wire        iteration_continue = !conv_converged & (iteration != ITERATION_CAP);
  wire        issue_restart = issue_iteration_end & iteration_continue;
  wire        iteration_begin = pass_drained | issue_restart;

  // column pipeline: stage n holds the column issued n cycles earlier
  reg  [7:0]  pipe_valid;
  reg  [7:0]  pipe_last;
  reg  [7:0]  pipe_check;
  reg  [4:0]  pipe_half;
  reg  [4:0]  pipe_first;
  reg  [2:0]  pipe_buffer;
  reg  [8:0]  pipe_zword1;
  reg  [8:0]  pipe_zword2;

  // result side of the row pipeline
  reg  [6:0]  fin_go;
  reg  [5:0]  done_kbase;
  reg         fin_valid;
  reg         fin_conv;
  reg         fin_first;
  reg  [5:0]  fin_k;
  reg         fin_sat;
  reg  [31:0] fin_v;
  reg  [31:0] fin_v_old;
  reg  [31:0] fin_y;
  reg  [31:0] fin_s;
  reg         saturated_iteration;

  // load-update latency of lane 0
  reg         latency_run;
  reg  [7:0]  latency_count;
  reg  [5:0]  latency_k;

  // output stream
  reg  [5:0]  out_read_k;
  reg  [5:0]  out_push_k;
  reg  [5:0]  out_pop_count;
  reg  [2:0]  out_pipe;
  reg         out_first;
  reg         final_fault;
  reg         final_converged;

  wire        done_row = pipe_valid[7] & pipe_last[7];
  wire        done_data = done_row & !pipe_check[7];
  wire        out_last_pop = (phase == PHASE_OUT) & vo_pop & (out_pop_count == 6'd47);

  assign step_end = out_last_pop;

  // step state
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      phase <= PHASE_IDLE;
      step_busy <= 1'b0;
      step_done <= 1'b0;
      step_converged <= 1'b0;
      sp_hold <= 1'b0;
      wait_count <= 1'b0;
    end else begin
      step_done <= 1'b0;
      if (start) begin
        phase <= PHASE_WAIT;
        step_busy <= 1'b1;
        step_converged <= 1'b0;
        sp_hold <= 1'b1;
        wait_count <= 1'b0;
      end
      case (phase)
        PHASE_WAIT: begin
          wait_count <= 1'b1;
          if (wait_count) begin
            phase <= PHASE_PASS;
          end
        end
        PHASE_PASS: begin
          if (pass_end) begin
            phase <= PHASE_DRAIN;
            sp_hold <= 1'b0;
          end
        end
        PHASE_DRAIN: begin
          if (pass_drained) begin
            phase <= PHASE_ITER;
          end
        end
        PHASE_ITER: begin
          if (issue_iteration_end & !iteration_continue) begin
            phase <= PHASE_TAIL;
          end
        end
        PHASE_TAIL: begin
          if (iter_end) begin
            phase <= PHASE_OUT;
          end
        end
        PHASE_OUT: begin
          if (out_last_pop) begin
            phase <= PHASE_IDLE;
            step_busy <= 1'b0;
            step_done <= 1'b1;
            step_converged <= final_converged;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // the step's mode and tolerance, taken at the start edge
  wire        step_clk;

  zbs_icg u_step_icg (
    .clk(clk),
    .en(start | !crst_n),
    .test_en(scan_en),
    .gclk(step_clk)
  );

  always @(posedge step_clk or negedge crst_n) begin
    if (!crst_n) begin
      flat_step <= 1'b0;
      tol_step <= 16'd0;
    end else begin
      flat_step <= flat;
      tol_step <= tol;
    end
  end

  // initial pass counters; the slot is one-hot and the ends of the k range are flags,
  // since they select the wide results register. k and its flags step once a bus-phase, on a gated clock.
  wire        pass_wait = (phase == PHASE_WAIT);
  wire        pass_k_clk;

  zbs_icg u_pass_k_icg (
    .clk(clk),
    .en(pass_wait | (in_pass & pass_slot[2]) | !crst_n),
    .test_en(scan_en),
    .gclk(pass_k_clk)
  );

  always @(posedge pass_k_clk or negedge crst_n) begin
    if (!crst_n) begin
      pass_k <= 6'd0;
      pass_has_k <= 1'b1;
      pass_has_previous <= 1'b0;
    end else if (pass_wait) begin
      pass_k <= 6'd0;
      pass_has_k <= 1'b1;
      pass_has_previous <= 1'b0;
    end else begin
      pass_k <= pass_k + 6'd1;
      pass_has_k <= (pass_k != 6'd47);
      pass_has_previous <= 1'b1;
    end
  end

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      pass_slot <= 3'b001;
      pending_current <= 1'b0;
      pending_previous <= 1'b0;
    end else begin
      if (pass_wait) begin
        pass_slot <= 3'b001;
      end else if (in_pass) begin
        pass_slot <= {pass_slot[1:0], pass_slot[2]};
      end
      if (pass_slot1 & pass_has_k) begin
        pending_current <= pending_word[pass_k];
      end
      if (pass_result) begin
        pending_previous <= pending_current;
      end
    end
  end

  // iteration state
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      issue_valid <= 1'b0;
      issue_buffer <= 1'b0;
      iteration <= 4'd0;
      iter_start <= 1'b0;
    end else begin
      iter_start <= iteration_begin;
      if (start) begin
        issue_buffer <= 1'b1;
      end
      if (iteration_begin) begin
        issue_valid <= 1'b1;
        issue_buffer <= !issue_buffer;
        iteration <= pass_drained ? 4'd1 : iteration + 4'd1;
      end else if (issue_valid & issue_row_end & issue_check) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // iteration counters: they count while a column is issued and restart with each iteration
  wire        issue_clk;

  zbs_icg u_issue_icg (
    .clk(clk),
    .en(iteration_begin | issue_valid | !crst_n),
    .test_en(scan_en),
    .gclk(issue_clk)
  );

  always @(posedge issue_clk or negedge crst_n) begin
    if (!crst_n) begin
      issue_row <= 5'd0;
      issue_col <= 6'd0;
      issue_zword <= 9'd0;
      issue_kbase <= 6'd0;
    end else if (iteration_begin) begin
      issue_row <= 5'd0;
      issue_col <= 6'd0;
      issue_zword <= 9'd0;
      issue_kbase <= 6'd0;
    end else if (issue_row_end) begin
      issue_col <= 6'd0;
      issue_zword <= issue_zword + 9'd1;
      if (!issue_check) begin
        issue_row <= issue_row + 5'd1;
        issue_kbase <= issue_kbase + 6'd3;
      end
    end else begin
      issue_col <= issue_col + 6'd1;
      if (issue_col[0]) begin
        issue_zword <= issue_zword + 9'd1;
      end
    end
  end

  // column pipeline towards the lanes
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      pipe_valid <= 8'd0;
      pipe_last <= 8'd0;
      pipe_check <= 8'd0;
      pipe_half <= 5'd0;
      pipe_first <= 5'd0;
      pipe_buffer <= 3'd0;
      pipe_zword1 <= 9'd0;
      pipe_zword2 <= 9'd0;
    end else begin
      pipe_valid <= {pipe_valid[6:0], issue_valid};
      pipe_last <= {pipe_last[6:0], issue_row_end};
      pipe_check <= {pipe_check[6:0], issue_check};
      pipe_half <= {pipe_half[3:0], issue_col[0]};
      pipe_first <= {pipe_first[3:0], issue_col == 6'd0};
      pipe_buffer <= {pipe_buffer[1:0], issue_buffer};
      pipe_zword1 <= issue_zword;
      pipe_zword2 <= pipe_zword1;
    end
  end

  // current read at issue, Z read two cycles later, both reach the lane in stage 5
  wire        current_read = issue_valid & !issue_col[0];
  wire        z_read = pipe_valid[1] & !pipe_half[1];

  assign spine_en = pipe_valid[2];
  assign spine_buffer = pipe_buffer[2];
  assign spine_half = pipe_half[2];
  assign lane_current_en = pipe_valid[3];
  assign lane_valid = pipe_valid[4];
  assign lane_first = pipe_first[4];
  assign lane_last = pipe_last[4];
  assign lane_half = pipe_half[4];
  assign row_check = pipe_check[7];

  // prefetch for the row being issued: lmem words k and 64+k of its three bus-phases,
  // then vmem k; capture registers hold the data three cycles after the read slot
  wire        prefetch = issue_valid & !issue_check;
  wire [5:0]  issue_k1 = issue_kbase + 6'd1;
  wire [5:0]  issue_k2 = issue_kbase + 6'd2;
  reg         prefetch_lmem;
  reg  [7:0]  prefetch_lmem_addr;
  reg         prefetch_vmem;
  reg  [5:0]  prefetch_vmem_addr;
  reg  [2:0]  take_vy;
  reg  [2:0]  take_s;
  reg  [2:0]  take_v_old;

  always @(*) begin
    prefetch_lmem = 1'b0;
    prefetch_lmem_addr = {2'b00, issue_kbase};
    prefetch_vmem = 1'b0;
    prefetch_vmem_addr = issue_kbase;
    take_vy = 3'd0;
    take_s = 3'd0;
    take_v_old = 3'd0;
    case (issue_col)
      6'd12: begin
        prefetch_lmem = prefetch;
      end
      6'd14: begin
        prefetch_lmem = prefetch;
        prefetch_lmem_addr = {2'b01, issue_kbase};
      end
      6'd15: begin
        take_vy[0] = prefetch;
      end
      6'd16: begin
        prefetch_lmem = prefetch;
        prefetch_lmem_addr = {2'b00, issue_k1};
      end
      6'd17: begin
        take_s[0] = prefetch;
      end
      6'd18: begin
        prefetch_lmem = prefetch;
        prefetch_lmem_addr = {2'b01, issue_k1};
      end
      6'd19: begin
        take_vy[1] = prefetch;
      end
      6'd20: begin
        prefetch_lmem = prefetch;
        prefetch_lmem_addr = {2'b00, issue_k2};
      end
      6'd21: begin
        take_s[1] = prefetch;
      end
      6'd22: begin
        prefetch_lmem = prefetch;
        prefetch_lmem_addr = {2'b01, issue_k2};
      end
      6'd23: begin
        take_vy[2] = prefetch;
      end
      6'd24: begin
        prefetch_vmem = prefetch;
      end
      6'd25: begin
        take_s[2] = prefetch;
      end
      6'd26: begin
        prefetch_vmem = prefetch;
        prefetch_vmem_addr = issue_k1;
      end
      6'd27: begin
        take_v_old[0] = prefetch;
      end
      6'd28: begin
        prefetch_vmem = prefetch;
        prefetch_vmem_addr = issue_k2;
      end
      6'd29: begin
        take_v_old[1] = prefetch;
      end
      6'd31: begin
        take_v_old[2] = prefetch;
      end
      default: begin
      end
    endcase
  end

  // operands of the row in flight, one set per lane (the initial pass uses set 0); each bank is clocked
  // only in the cycles in which it loads
  reg  [31:0] operand_v0_0;
  reg  [31:0] operand_y_0;
  reg  [31:0] operand_s_0;
  reg  [31:0] operand_v_old_0;
  reg  [31:0] operand_v0_1;
  reg  [31:0] operand_y_1;
  reg  [31:0] operand_s_1;
  reg  [31:0] operand_v_old_1;
  reg  [31:0] operand_v0_2;
  reg  [31:0] operand_y_2;
  reg  [31:0] operand_s_2;
  reg  [31:0] operand_v_old_2;
  wire [2:0]  vy_clk;
  wire [2:0]  s_clk;
  wire [2:0]  v_old_clk;
  wire [2:0]  load_vy = take_vy | {2'b00, pass_operands};
  wire [2:0]  load_v_old = take_v_old | {2'b00, pass_operands};

  zbs_icg u_vy0_icg (
    .clk(clk),
    .en(load_vy[0]),
    .test_en(scan_en),
    .gclk(vy_clk[0])
  );

  zbs_icg u_s0_icg (
    .clk(clk),
    .en(take_s[0]),
    .test_en(scan_en),
    .gclk(s_clk[0])
  );

  zbs_icg u_v_old0_icg (
    .clk(clk),
    .en(load_v_old[0]),
    .test_en(scan_en),
    .gclk(v_old_clk[0])
  );

  always @(posedge vy_clk[0]) begin
    operand_v0_0 <= lmem_capture[63:32];
    operand_y_0 <= lmem_capture[31:0];
  end

  always @(posedge s_clk[0]) begin
    operand_s_0 <= lmem_capture[31:0];
  end

  always @(posedge v_old_clk[0]) begin
    operand_v_old_0 <= vmem_capture[31:0];
  end

  zbs_icg u_vy1_icg (
    .clk(clk),
    .en(load_vy[1]),
    .test_en(scan_en),
    .gclk(vy_clk[1])
  );

  zbs_icg u_s1_icg (
    .clk(clk),
    .en(take_s[1]),
    .test_en(scan_en),
    .gclk(s_clk[1])
  );

  zbs_icg u_v_old1_icg (
    .clk(clk),
    .en(load_v_old[1]),
    .test_en(scan_en),
    .gclk(v_old_clk[1])
  );

  always @(posedge vy_clk[1]) begin
    operand_v0_1 <= lmem_capture[63:32];
    operand_y_1 <= lmem_capture[31:0];
  end

  always @(posedge s_clk[1]) begin
    operand_s_1 <= lmem_capture[31:0];
  end

  always @(posedge v_old_clk[1]) begin
    operand_v_old_1 <= vmem_capture[31:0];
  end

  zbs_icg u_vy2_icg (
    .clk(clk),
    .en(load_vy[2]),
    .test_en(scan_en),
    .gclk(vy_clk[2])
  );

  zbs_icg u_s2_icg (
    .clk(clk),
    .en(take_s[2]),
    .test_en(scan_en),
    .gclk(s_clk[2])
  );

  zbs_icg u_v_old2_icg (
    .clk(clk),
    .en(load_v_old[2]),
    .test_en(scan_en),
    .gclk(v_old_clk[2])
  );

  always @(posedge vy_clk[2]) begin
    operand_v0_2 <= lmem_capture[63:32];
    operand_y_2 <= lmem_capture[31:0];
  end

  always @(posedge s_clk[2]) begin
    operand_s_2 <= lmem_capture[31:0];
  end

  always @(posedge v_old_clk[2]) begin
    operand_v_old_2 <= vmem_capture[31:0];
  end

  assign row_v0_0 = operand_v0_0;
  assign row_v0_1 = operand_v0_1;
  assign row_v0_2 = operand_v0_2;

  wire        fin_load = pass_result | fin_go[0] | fin_go[3] | fin_go[6];

  // lanes 0, 1, 2 enter the shared results register three cycles apart, the load-update unit's entry rule
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      fin_go <= 7'd0;
      done_kbase <= 6'd0;
      fin_valid <= 1'b0;
      fin_conv <= 1'b0;
      fin_first <= 1'b0;
    end else begin
      fin_go <= {fin_go[5:0], done_data};
      if (pass_drained) begin
        done_kbase <= 6'd0;
      end else if (fin_go[6]) begin
        done_kbase <= (done_kbase == 6'd45) ? 6'd0 : done_kbase + 6'd3;
      end
      fin_valid <= fin_load;
      fin_conv <= fin_go[0] | fin_go[3] | fin_go[6];
      fin_first <= fin_go[0] & (done_kbase == 6'd0);
    end
  end

  // the results register loads for the initial pass's results and for each lane's row
  wire        fin_clk;

  zbs_icg u_fin_icg (
    .clk(clk),
    .en(fin_load),
    .test_en(scan_en),
    .gclk(fin_clk)
  );

  always @(posedge fin_clk) begin
    if (pass_result) begin
      fin_k <= pass_k_previous;
      fin_sat <= 1'b0;
      fin_v <= flat_step ? operand_v0_0 : operand_v_old_0;
      fin_v_old <= operand_v_old_0;
      fin_y <= operand_y_0;
      fin_s <= pending_current ? lmem_capture[63:32] : lmem_capture[31:0];
    end else if (fin_go[0]) begin
      fin_k <= done_kbase;
      fin_sat <= rowfin_sat[0];
      fin_v <= rowfin_v_0;
      fin_v_old <= operand_v_old_0;
      fin_y <= operand_y_0;
      fin_s <= operand_s_0;
    end else if (fin_go[3]) begin
      fin_k <= done_kbase + 6'd1;
      fin_sat <= rowfin_sat[1];
      fin_v <= rowfin_v_1;
      fin_v_old <= operand_v_old_1;
      fin_y <= operand_y_1;
      fin_s <= operand_s_1;
    end else begin
      fin_k <= done_kbase + 6'd2;
      fin_sat <= rowfin_sat[2];
      fin_v <= rowfin_v_2;
      fin_v_old <= operand_v_old_2;
      fin_y <= operand_y_2;
      fin_s <= operand_s_2;
    end
  end

  assign load_valid = fin_valid;
  assign load_v = fin_v;
  assign load_y = fin_y;
  assign load_s = fin_s;

  assign conv_valid = fin_valid & fin_conv;
  assign conv_first = fin_first;
  assign conv_v_new = fin_v;
  assign conv_v_old = fin_v_old;

  wire        fin_write = fin_valid & fin_conv;

  wire        latency_hit = latency_run & !done_data & load_out_valid & (load_out_k == latency_k);

  // iteration results and per-step figures
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      saturated_iteration <= 1'b0;
      iter_end <= 1'b0;
      final_converged <= 1'b0;
      final_saturated <= 1'b0;
      final_iterations <= 4'd0;
      final_fault <= 1'b0;
      out_first <= 1'b0;
      latency_run <= 1'b0;
      load_latency_valid <= 1'b0;
    end else begin
      if (fin_write) begin
        saturated_iteration <= (saturated_iteration & !fin_first) | fin_sat;
      end
      iter_end <= done_row & pipe_check[7];
      out_first <= (phase == PHASE_TAIL) & iter_end;
      if ((phase == PHASE_TAIL) & iter_end) begin
        final_converged <= conv_converged;
        final_saturated <= saturated_iteration;
        final_iterations <= iteration;
      end
      if (out_first) begin
        final_fault <= step_fault;
      end
      load_latency_valid <= 1'b0;
      if (done_data) begin
        latency_run <= 1'b1;
      end else if (latency_hit) begin
        latency_run <= 1'b0;
        load_latency_valid <= 1'b1;
      end
    end
  end

  // load-update latency of lane 0: counted from the row's end to its current's write
  wire        latency_clk;
  wire        latency_result_clk;

  zbs_icg u_latency_icg (
    .clk(clk),
    .en(done_data | latency_run | !crst_n),
    .test_en(scan_en),
    .gclk(latency_clk)
  );

  zbs_icg u_latency_result_icg (
    .clk(clk),
    .en(latency_hit | !crst_n),
    .test_en(scan_en),
    .gclk(latency_result_clk)
  );

  always @(posedge latency_clk or negedge crst_n) begin
    if (!crst_n) begin
      latency_count <= 8'd0;
      latency_k <= 6'd0;
    end else if (done_data) begin
      latency_count <= 8'd1;
      latency_k <= done_kbase;
    end else begin
      latency_count <= latency_count + 8'd1;
    end
  end

  always @(posedge latency_result_clk or negedge crst_n) begin
    if (!crst_n) begin
      load_latency <= 8'd0;
    end else begin
      load_latency <= latency_count + 8'd1;
    end
  end

  // output stream: a vmem read is issued only when the FIFO has room for it and for the reads in flight
  wire [1:0]  out_in_flight = {1'b0, out_pipe[0]} + {1'b0, out_pipe[1]} + {1'b0, out_pipe[2]};
  wire        out_read = (phase == PHASE_OUT) & (out_read_k != 6'd48) & (vo_free > {1'b0, out_in_flight});

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      out_read_k <= 6'd0;
      out_push_k <= 6'd0;
      out_pop_count <= 6'd0;
      out_pipe <= 3'd0;
    end else begin
      out_pipe <= {out_pipe[1:0], out_read};
      if (phase != PHASE_OUT) begin
        out_read_k <= 6'd0;
        out_push_k <= 6'd0;
        out_pop_count <= 6'd0;
      end else begin
        if (out_read) begin
          out_read_k <= out_read_k + 6'd1;
        end
        if (out_pipe[2]) begin
          out_push_k <= out_push_k + 6'd1;
        end
        if (vo_pop) begin
          out_pop_count <= out_pop_count + 6'd1;
        end
      end
    end
  end

  assign vo_push = out_pipe[2];
  assign vo_push_data = {17'd0, final_iterations, final_fault, final_converged, vmem_capture[32], 2'b00, out_push_k, vmem_capture[31:0]};

  // host access: while idle every memory is free, but lmem serves a waiting set point first
  assign mem_grant = mem_req & !step_busy & !((mem_sel == SEL_LMEM) & sp_wr_req);
  wire        host_write = mem_grant & mem_write;
  wire        host_read = mem_grant & !mem_write;
  reg  [6:0]  host_target;
  integer     m;

  always @(*) begin
    for (m = 0; m < 7; m = m + 1) begin
      host_target[m] = (mem_sel == m[2:0]);
    end
  end

  // zmem ports
  reg  [31:0] zmem_data;
  reg  [7:0]  zmem_byte_en;
  integer     z;

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      zmem_men <= 3'd0;
      zmem_wen <= 3'd0;
      zmem_ren <= 3'd0;
      zmem0_addr <= 9'd0;
      zmem1_addr <= 9'd0;
      zmem2_addr <= 9'd0;
      zmem_data <= 32'd0;
      zmem_byte_en <= 8'd0;
    end else begin
      for (z = 0; z < 3; z = z + 1) begin
        zmem_men[z] <= z_read | (mem_grant & host_target[z]);
        zmem_wen[z] <= host_write & host_target[z];
        zmem_ren[z] <= z_read | (host_read & host_target[z]);
      end
      zmem0_addr <= z_read ? pipe_zword2 : mem_addr;
      zmem1_addr <= z_read ? pipe_zword2 : mem_addr;
      zmem2_addr <= z_read ? pipe_zword2 : mem_addr;
      if (host_write) begin
        zmem_data <= mem_wdata;
        zmem_byte_en <= mem_byte_en;
      end
    end
  end

  assign zmem_din = {zmem_data, zmem_data};
  assign zmem_bm = {{8{zmem_byte_en[7]}}, {8{zmem_byte_en[6]}}, {8{zmem_byte_en[5]}}, {8{zmem_byte_en[4]}},
                    {8{zmem_byte_en[3]}}, {8{zmem_byte_en[2]}}, {8{zmem_byte_en[1]}}, {8{zmem_byte_en[0]}}};

  // imem ports: the current read goes to the iteration's buffer, load results to the other
  wire        write_buffer = !issue_buffer;
  reg  [31:0] imem0_data;
  reg  [31:0] imem1_data;
  reg  [7:0]  imem0_byte_en;
  reg  [7:0]  imem1_byte_en;
  wire [7:0]  current_byte_en = load_out_k[0] ? 8'hF0 : 8'h0F;
  wire [1:0]  imem_read;
  wire [1:0]  imem_write_result;
  wire [1:0]  imem_host;

  assign imem_read[0] = current_read & !issue_buffer;
  assign imem_read[1] = current_read & issue_buffer;
  assign imem_write_result[0] = load_out_valid & !write_buffer;
  assign imem_write_result[1] = load_out_valid & write_buffer;
  assign imem_host[0] = mem_grant & host_target[SEL_IMEM0];
  assign imem_host[1] = mem_grant & host_target[SEL_IMEM1];

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      imem_men <= 2'd0;
      imem_wen <= 2'd0;
      imem_ren <= 2'd0;
      imem0_addr <= 6'd0;
      imem1_addr <= 6'd0;
      imem0_data <= 32'd0;
      imem1_data <= 32'd0;
      imem0_byte_en <= 8'd0;
      imem1_byte_en <= 8'd0;
    end else begin
      imem_men <= imem_read | imem_write_result | imem_host;
      imem_wen <= imem_write_result | (imem_host & {2{mem_write}});
      imem_ren <= imem_read | (imem_host & {2{!mem_write}});
      if (imem_read[0]) begin
        imem0_addr <= {1'b0, issue_col[5:1]};
      end else if (imem_write_result[0]) begin
        imem0_addr <= {1'b0, load_out_k[5:1]};
      end else if (imem_host[0]) begin
        imem0_addr <= mem_addr[5:0];
      end
      if (imem_read[1]) begin
        imem1_addr <= {1'b0, issue_col[5:1]};
      end else if (imem_write_result[1]) begin
        imem1_addr <= {1'b0, load_out_k[5:1]};
      end else if (imem_host[1]) begin
        imem1_addr <= mem_addr[5:0];
      end
      if (imem_write_result[0]) begin
        imem0_data <= load_out_i;
        imem0_byte_en <= current_byte_en;
      end else if (imem_host[0] & mem_write) begin
        imem0_data <= mem_wdata;
        imem0_byte_en <= mem_byte_en;
      end
      if (imem_write_result[1]) begin
        imem1_data <= load_out_i;
        imem1_byte_en <= current_byte_en;
      end else if (imem_host[1] & mem_write) begin
        imem1_data <= mem_wdata;
        imem1_byte_en <= mem_byte_en;
      end
    end
  end

  assign imem0_din = {imem0_data, imem0_data};
  assign imem1_din = {imem1_data, imem1_data};
  assign imem0_bm = {{8{imem0_byte_en[7]}}, {8{imem0_byte_en[6]}}, {8{imem0_byte_en[5]}}, {8{imem0_byte_en[4]}},
                     {8{imem0_byte_en[3]}}, {8{imem0_byte_en[2]}}, {8{imem0_byte_en[1]}}, {8{imem0_byte_en[0]}}};
  assign imem1_bm = {{8{imem1_byte_en[7]}}, {8{imem1_byte_en[6]}}, {8{imem1_byte_en[5]}}, {8{imem1_byte_en[4]}},
                     {8{imem1_byte_en[3]}}, {8{imem1_byte_en[2]}}, {8{imem1_byte_en[1]}}, {8{imem1_byte_en[0]}}};

  // vmem port
  wire        pass_v_read = pass_slot0 & pass_has_k & !flat_step;
  wire        pass_v_write = pass_operands & flat_step;
  wire        vmem_host = mem_grant & host_target[SEL_VMEM];
  wire        vmem_read = pass_v_read | prefetch_vmem | out_read | (vmem_host & !mem_write);
  wire        vmem_write = pass_v_write | fin_write | (vmem_host & mem_write);
  reg  [63:0] vmem_data;
  reg  [7:0]  vmem_byte_en;

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      vmem_men <= 1'b0;
      vmem_wen <= 1'b0;
      vmem_ren <= 1'b0;
      vmem_addr <= 6'd0;
      vmem_data <= 64'd0;
      vmem_byte_en <= 8'd0;
    end else begin
      vmem_men <= vmem_read | vmem_write;
      vmem_wen <= vmem_write;
      vmem_ren <= vmem_read;
      if (pass_v_read) begin
        vmem_addr <= pass_k;
      end else if (pass_v_write) begin
        vmem_addr <= pass_k_previous;
      end else if (prefetch_vmem) begin
        vmem_addr <= prefetch_vmem_addr;
      end else if (fin_write) begin
        vmem_addr <= fin_k;
      end else if (out_read) begin
        vmem_addr <= out_read_k;
      end else if (vmem_host) begin
        vmem_addr <= mem_addr[5:0];
      end
      if (pass_v_write) begin
        vmem_data <= {32'd0, lmem_capture[63:32]};
        vmem_byte_en <= 8'hFF;
      end else if (fin_write) begin
        vmem_data <= {31'd0, fin_sat, fin_v};
        vmem_byte_en <= 8'hFF;
      end else if (vmem_host & mem_write) begin
        vmem_data <= {mem_wdata, mem_wdata};
        vmem_byte_en <= mem_byte_en;
      end
    end
  end

  assign vmem_din = vmem_data;
  assign vmem_bm = {{8{vmem_byte_en[7]}}, {8{vmem_byte_en[6]}}, {8{vmem_byte_en[5]}}, {8{vmem_byte_en[4]}},
                    {8{vmem_byte_en[3]}}, {8{vmem_byte_en[2]}}, {8{vmem_byte_en[1]}}, {8{vmem_byte_en[0]}}};

  // lmem port: sequencer first, then a set-point write, then the host
  wire        pass_l_read = (pass_slot0 | pass_slot1) & pass_has_k;
  wire        sequencer_lmem = pass_l_read | pass_copy | prefetch_lmem;
  wire        sp_write = sp_wr_req & !sequencer_lmem;
  wire        lmem_host = mem_grant & host_target[SEL_LMEM];
  wire        lmem_read = pass_l_read | prefetch_lmem | (lmem_host & !mem_write);
  wire        lmem_write = pass_copy | sp_write | (lmem_host & mem_write);
  reg  [31:0] lmem_data;
  reg  [7:0]  lmem_byte_en;

  assign sp_grant = !sequencer_lmem;

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      lmem_men <= 1'b0;
      lmem_wen <= 1'b0;
      lmem_ren <= 1'b0;
      lmem_addr <= 8'd0;
      lmem_data <= 32'd0;
      lmem_byte_en <= 8'd0;
    end else begin
      lmem_men <= lmem_read | lmem_write;
      lmem_wen <= lmem_write;
      lmem_ren <= lmem_read;
      if (pass_l_read) begin
        lmem_addr <= {1'b0, pass_slot1, pass_k};
      end else if (pass_copy) begin
        lmem_addr <= {2'b01, pass_k_previous};
      end else if (prefetch_lmem) begin
        lmem_addr <= prefetch_lmem_addr;
      end else if (sp_write) begin
        lmem_addr <= {2'b01, sp_wr_k};
      end else if (lmem_host) begin
        lmem_addr <= mem_addr[7:0];
      end
      if (pass_copy) begin
        lmem_data <= lmem_capture[63:32];
        lmem_byte_en <= 8'h0F;
      end else if (sp_write) begin
        lmem_data <= sp_wr_s;
        lmem_byte_en <= sp_wr_staging ? 8'hF0 : 8'h0F;
      end else if (lmem_host & mem_write) begin
        lmem_data <= mem_wdata;
        lmem_byte_en <= mem_byte_en;
      end
    end
  end

  assign lmem_din = {lmem_data, lmem_data};
  assign lmem_bm = {{8{lmem_byte_en[7]}}, {8{lmem_byte_en[6]}}, {8{lmem_byte_en[5]}}, {8{lmem_byte_en[4]}},
                    {8{lmem_byte_en[3]}}, {8{lmem_byte_en[2]}}, {8{lmem_byte_en[1]}}, {8{lmem_byte_en[0]}}};

  // capture registers: loaded in the cycle after the macro was read, each on a clock gated by its read flag
  reg  [2:0]  zmem_captured;
  reg         vmem_captured;
  reg         lmem_captured;
  wire [2:0]  zmem_capture_clk;
  wire        vmem_capture_clk;
  wire        lmem_capture_clk;

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      zmem_captured <= 3'd0;
      imem_capture_en <= 2'd0;
      vmem_captured <= 1'b0;
      lmem_captured <= 1'b0;
    end else begin
      zmem_captured <= zmem_men & zmem_ren;
      imem_capture_en <= imem_men & imem_ren;
      vmem_captured <= vmem_men & vmem_ren;
      lmem_captured <= lmem_men & lmem_ren;
    end
  end

  zbs_icg u_zmem0_capture_icg (
    .clk(clk),
    .en(zmem_captured[0] | !crst_n),
    .test_en(scan_en),
    .gclk(zmem_capture_clk[0])
  );

  zbs_icg u_zmem1_capture_icg (
    .clk(clk),
    .en(zmem_captured[1] | !crst_n),
    .test_en(scan_en),
    .gclk(zmem_capture_clk[1])
  );

  zbs_icg u_zmem2_capture_icg (
    .clk(clk),
    .en(zmem_captured[2] | !crst_n),
    .test_en(scan_en),
    .gclk(zmem_capture_clk[2])
  );

  zbs_icg u_vmem_capture_icg (
    .clk(clk),
    .en(vmem_captured | !crst_n),
    .test_en(scan_en),
    .gclk(vmem_capture_clk)
  );

  zbs_icg u_lmem_capture_icg (
    .clk(clk),
    .en(lmem_captured | !crst_n),
    .test_en(scan_en),
    .gclk(lmem_capture_clk)
  );

  always @(posedge zmem_capture_clk[0] or negedge crst_n) begin
    if (!crst_n) begin
      zmem0_capture <= 64'd0;
    end else begin
      zmem0_capture <= zmem0_dout;
    end
  end

  always @(posedge zmem_capture_clk[1] or negedge crst_n) begin
    if (!crst_n) begin
      zmem1_capture <= 64'd0;
    end else begin
      zmem1_capture <= zmem1_dout;
    end
  end

  always @(posedge zmem_capture_clk[2] or negedge crst_n) begin
    if (!crst_n) begin
      zmem2_capture <= 64'd0;
    end else begin
      zmem2_capture <= zmem2_dout;
    end
  end

  always @(posedge vmem_capture_clk or negedge crst_n) begin
    if (!crst_n) begin
      vmem_capture <= 64'd0;
    end else begin
      vmem_capture <= vmem_dout;
    end
  end

  always @(posedge lmem_capture_clk or negedge crst_n) begin
    if (!crst_n) begin
      lmem_capture <= 64'd0;
    end else begin
      lmem_capture <= lmem_dout;
    end
  end

endmodule
