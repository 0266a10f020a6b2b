`timescale 1ns/1ps

module zbs_tb;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  logic sp_valid = 1'b0;
  logic [63:0] sp_data = 64'h0;
  wire sp_ready;

  wire vo_valid;
  wire [63:0] vo_data;
  logic vo_ready = 1'b0;

  logic step_start = 1'b0;
  wire step_busy;
  wire step_done;
  wire step_converged;
  wire step_fault;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // a second slave on the bus takes the data phase of transfers with hsel low
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;

  zbs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_ready(sp_ready),
    .vo_valid(vo_valid),
    .vo_data(vo_data),
    .vo_ready(vo_ready),
    .step_start(step_start),
    .step_busy(step_busy),
    .step_done(step_done),
    .step_converged(step_converged),
    .step_fault(step_fault),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  `include "zbs_tb_base.svh"
  `include "zbs_tb_ahb.svh"
  `include "zbs_tb_monitor.svh"
  `include "zbs_tb_drive.svh"
  `include "zbs_tb_case.svh"
  `include "zbs_tb_host_reset_mon.svh"
  `include "zbs_tb_lmem_flags_mon.svh"
  `include "zbs_tb_pass_ready_mon.svh"

  // the procedures live in a class, whose methods the simulator compiles once instead of at every call
  class zbs_bench;
    `include "zbs_tb_bus.svh"
    `include "zbs_tb_steps.svh"
    `include "zbs_tb_arith.svh"
    `include "zbs_tb_tests.svh"
    `include "zbs_tb_stream_rows.svh"
    `include "zbs_tb_host_reset.svh"
    `include "zbs_tb_vmem_pending.svh"
    `include "zbs_tb_lmem_flags.svh"
  endclass

  zbs_bench bench = new();

  initial begin : main
    read_options();

    // a random start: both resets stay high from time zero until the test asserts them
    if (test_name == "reset_both") begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
    start_clocks();
    start_watchdog();
    case (test_name)
      "workload": bench.test_workload();
      "converge": bench.test_converge();
      "saturate": bench.test_saturate();
      "fault": bench.test_fault();
      "setpoints": bench.test_setpoints();
      "backpressure": bench.test_backpressure();
      "ahb": bench.test_ahb();
      "reset_compute": bench.test_reset_compute();
      "reset_fabric": bench.test_reset_fabric();
      "reset_sweep": bench.test_reset_sweep();
      "reset_both": bench.test_reset_both();
      "smoke": bench.test_smoke();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
