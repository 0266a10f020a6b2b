module zbs_regs (
  input  wire        clk,
  input  wire        crst_n,
  input  wire        frst_c_n,
  input  wire        scan_en,

  input  wire        c_req,
  input  wire        c_write,
  input  wire [15:0] c_addr,
  input  wire [1:0]  c_size,
  input  wire [31:0] c_wdata,
  output reg         c_done,
  output reg  [31:0] c_rdata,
  output reg         c_err,

  input  wire        step_start,
  input  wire        start,
  input  wire        step_busy,
  input  wire        step_end,
  input  wire        step_converged,
  input  wire        vo_valid,
  input  wire        vo_ready,
  input  wire        iter_start,
  input  wire        iter_end,
  input  wire        load_latency_valid,
  input  wire [7:0]  load_latency,
  input  wire        final_saturated,
  input  wire [3:0]  final_iterations,
  input  wire [2:0]  mismatch,
  input  wire        badidx,
  input  wire [47:0] pending,
  input  wire        pending_any,
  input  wire        sp_held,

  output reg         mem_req,
  output reg  [2:0]  mem_sel,
  output wire        mem_write,
  output wire [8:0]  mem_addr,
  output wire [31:0] mem_wdata,
  output wire [7:0]  mem_byte_en,
  input  wire        mem_grant,
  input  wire [63:0] zmem0_capture,
  input  wire [63:0] zmem1_capture,
  input  wire [63:0] zmem2_capture,
  input  wire [63:0] imem0_capture,
  input  wire [63:0] imem1_capture,
  input  wire [63:0] vmem_capture,
  input  wire [63:0] lmem_capture,

  output reg         flat,
  output reg  [15:0] tol,
  output reg         step_fault
);

  localparam ID_VALUE = 32'h5A425331;

  localparam ADDR_ID = 10'h000;
  localparam ADDR_CTRL = 10'h001;
  localparam ADDR_TOL = 10'h002;
  localparam ADDR_STATUS = 10'h003;
  localparam ADDR_FAULT = 10'h004;
  localparam ADDR_STEP_CYCLES = 10'h005;
  localparam ADDR_ITER_CYCLES = 10'h006;
  localparam ADDR_ITERATIONS = 10'h007;
  localparam ADDR_LOAD_CYCLES = 10'h008;
  localparam ADDR_PENDING0 = 10'h009;
  localparam ADDR_PENDING1 = 10'h00A;

  reg  [2:0]  fault_lane;
  reg         fault_badidx;
  reg         fault_lost;
  reg         fault_overrun;
  reg         overrun_seen;
  reg         pending_seen;

  reg  [15:0] step_count;
  reg  [15:0] iteration_count0;
  reg         start_parity;
  reg         end_parity;
  reg  [15:0] iteration_longest;
  reg  [7:0]  load_longest;

  reg  [15:0] status_step_cycles;
  reg  [15:0] status_iter_cycles;
  reg  [7:0]  status_load_cycles;
  reg  [3:0]  status_iterations;
  reg         status_saturated;

  reg  [2:0]  read_wait;

  // access decode; the front end passes only mapped, aligned addresses
  wire        register_region = (c_addr[15:12] == 4'h0);
  wire [9:0]  register_index = c_addr[11:2];
  wire        register_write = c_req & c_write & register_region;
  wire        ctrl_write = register_write & (register_index == ADDR_CTRL);
  wire        tol_write = register_write & (register_index == ADDR_TOL);
  wire        fault_write = register_write & (register_index == ADDR_FAULT);

  reg  [2:0]  region_sel;

  always @(*) begin
    case (c_addr[14:12])
      3'h1: region_sel = 3'd0;
      3'h2: region_sel = 3'd1;
      3'h3: region_sel = 3'd2;
      3'h4: region_sel = c_addr[10] ? 3'd4 : 3'd3;
      3'h5: region_sel = 3'd5;
      default: region_sel = 3'd6;
    endcase
  end

  // byte lanes of a host write
  wire [3:0]  size_lanes = (c_size == 2'd2) ? 4'hF : (c_size == 2'd1) ? (c_addr[1] ? 4'hC : 4'h3) : (4'h1 << c_addr[1:0]);

  assign mem_write = c_write;
  assign mem_addr = c_addr[11:3];
  assign mem_wdata = c_wdata;
  assign mem_byte_en = c_addr[2] ? {size_lanes, 4'h0} : {4'h0, size_lanes};

  // read data
  reg  [31:0] register_data;
  reg  [63:0] capture_word;

  always @(*) begin
    case (register_index)
      ADDR_ID: register_data = ID_VALUE;
      ADDR_CTRL: register_data = {31'd0, flat};
      ADDR_TOL: register_data = {16'd0, tol};
      ADDR_STATUS: register_data = {24'd0, status_iterations, 1'b0, status_saturated, step_converged, step_busy};
      ADDR_FAULT: register_data = {25'd0, fault_overrun, fault_lost, fault_badidx, 1'b0, fault_lane};
      ADDR_STEP_CYCLES: register_data = {16'd0, status_step_cycles};
      ADDR_ITER_CYCLES: register_data = {16'd0, status_iter_cycles};
      ADDR_ITERATIONS: register_data = {28'd0, status_iterations};
      ADDR_LOAD_CYCLES: register_data = {24'd0, status_load_cycles};
      ADDR_PENDING0: register_data = pending[31:0];
      ADDR_PENDING1: register_data = {16'd0, pending[47:32]};
      default: register_data = 32'd0;
    endcase
  end

  always @(*) begin
    case (mem_sel)
      3'd0: capture_word = zmem0_capture;
      3'd1: capture_word = zmem1_capture;
      3'd2: capture_word = zmem2_capture;
      3'd3: capture_word = imem0_capture;
      3'd4: capture_word = imem1_capture;
      3'd5: capture_word = vmem_capture;
      default: capture_word = lmem_capture;
    endcase
  end

  // access handling: registers answer at once, memories wait for the port (ERROR while a step runs)
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      c_done <= 1'b0;
      c_err <= 1'b0;
      mem_req <= 1'b0;
      mem_sel <= 3'd0;
      read_wait <= 3'd0;
    end else begin
      c_done <= 1'b0;
      c_err <= 1'b0;
      read_wait <= {read_wait[1:0], mem_grant & !c_write};
      if (c_req) begin
        if (register_region) begin
          c_done <= 1'b1;
        end else begin
          mem_req <= 1'b1;
          mem_sel <= region_sel;
        end
      end
      if (mem_req) begin
        if (step_busy) begin
          mem_req <= 1'b0;
          c_done <= 1'b1;
          c_err <= 1'b1;
        end else if (mem_grant) begin
          mem_req <= 1'b0;
          c_done <= c_write;
        end
      end
      if (read_wait[2]) begin
        c_done <= 1'b1;
      end
    end
  end

  // read data: a register's answer, or a memory word once its read has come back (which wins)
  wire        rdata_load = (c_req & register_region) | read_wait[2];
  wire        rdata_clk;

  zbs_icg u_rdata_icg (
    .clk(clk),
    .en(rdata_load | !crst_n),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  always @(posedge rdata_clk or negedge crst_n) begin
    if (!crst_n) begin
      c_rdata <= 32'd0;
    end else if (read_wait[2]) begin
      c_rdata <= c_addr[2] ? capture_word[63:32] : capture_word[31:0];
    end else begin
      c_rdata <= c_write ? 32'd0 : register_data;
    end
  end

  // control registers
  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      flat <= 1'b1;
    end else if (ctrl_write) begin
      flat <= c_wdata[0];
    end else if (start) begin
      flat <= 1'b0;
    end
  end

  wire        tol_clk;

  zbs_icg u_tol_icg (
    .clk(clk),
    .en(tol_write | !crst_n),
    .test_en(scan_en),
    .gclk(tol_clk)
  );

  always @(posedge tol_clk or negedge crst_n) begin
    if (!crst_n) begin
      tol <= 16'h0010;
    end else begin
      tol <= c_wdata[15:0];
    end
  end

  // sticky faults, set wins over a write-one-to-clear
  wire [2:0]  fault_lane_next = mismatch | (fault_lane & ~({3{fault_write}} & c_wdata[2:0]));

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      fault_lane <= 3'd0;
      fault_badidx <= 1'b0;
      fault_overrun <= 1'b0;
      overrun_seen <= 1'b0;
      step_fault <= 1'b0;
    end else begin
      fault_lane <= fault_lane_next;
      step_fault <= |fault_lane_next;
      fault_badidx <= badidx | (fault_badidx & !(fault_write & c_wdata[4]));
      overrun_seen <= step_start & vo_valid & !vo_ready;
      fault_overrun <= overrun_seen | (fault_overrun & !(fault_write & c_wdata[6]));
    end
  end

  // lost set points (pending or still in the input buffer): kept by the fabric reset only.
  // pending_seen holds the state from the edge before the compute reset cleared it.
  always @(posedge clk or negedge frst_c_n) begin
    if (!frst_c_n) begin
      pending_seen <= 1'b0;
      fault_lost <= 1'b0;
    end else begin
      pending_seen <= pending_any | sp_held;
      if (!crst_n & pending_seen) begin
        fault_lost <= 1'b1;
      end else if (fault_write & c_wdata[5]) begin
        fault_lost <= 1'b0;
      end
    end
  end

  // per-step counters, cleared while idle. Every iteration has the same length (17 rows of 48 columns
  // and the checksum compare, with no stall), so the longest is the first: the counter restarts at
  // the odd iterations' starts and is compared at their ends. Iterations overlap by 8 cycles, so the
  // parities of starts and ends are kept apart.
  wire [15:0] step_count_next = (step_busy & (step_count != 16'hFFFF)) ? step_count + 16'd1 : step_count;

  always @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      step_count <= 16'd0;
      start_parity <= 1'b0;
      end_parity <= 1'b0;
      iteration_longest <= 16'd0;
      load_longest <= 8'd0;
    end else begin
      step_count <= step_busy ? step_count_next : 16'd0;
      if (iter_start) begin
        start_parity <= !start_parity;
      end
      if (iter_end) begin
        end_parity <= !end_parity;
      end
      if (iter_end & !end_parity & (iteration_count0 >= iteration_longest)) begin
        iteration_longest <= iteration_count0 + 16'd1;
      end
      if (load_latency_valid & (load_latency > load_longest)) begin
        load_longest <= load_latency;
      end
      if (!step_busy) begin
        start_parity <= 1'b0;
        end_parity <= 1'b0;
        iteration_longest <= 16'd0;
        load_longest <= 8'd0;
      end
    end
  end

  // the iteration counter restarts at an odd iteration's start and counts the step's busy cycles
  wire        iteration_restart = iter_start & !start_parity;
  wire        iteration_clk;

  zbs_icg u_iteration_icg (
    .clk(clk),
    .en(iteration_restart | (step_busy & (iteration_count0 != 16'hFFFE)) | !crst_n),
    .test_en(scan_en),
    .gclk(iteration_clk)
  );

  always @(posedge iteration_clk or negedge crst_n) begin
    if (!crst_n) begin
      iteration_count0 <= 16'd0;
    end else if (iteration_restart) begin
      iteration_count0 <= 16'd1;
    end else begin
      iteration_count0 <= iteration_count0 + 16'd1;
    end
  end

  // figures of the last completed step, written at the edge where step_busy falls; the enable comes from
  // vo_ready through the step's last output beat
  wire        status_clk;

  zbs_icg u_status_icg (
    .clk(clk),
    .en(step_end | !crst_n),
    .test_en(scan_en),
    .gclk(status_clk)
  );

  always @(posedge status_clk or negedge crst_n) begin
    if (!crst_n) begin
      status_step_cycles <= 16'd0;
      status_iter_cycles <= 16'd0;
      status_load_cycles <= 8'd0;
      status_iterations <= 4'd0;
      status_saturated <= 1'b0;
    end else begin
      status_step_cycles <= step_count_next;
      status_iter_cycles <= iteration_longest;
      status_load_cycles <= load_longest;
      status_iterations <= final_iterations;
      status_saturated <= final_saturated;
    end
  end

endmodule
