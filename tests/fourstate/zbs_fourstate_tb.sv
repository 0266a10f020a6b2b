`timescale 1ns/1ps

module zbs_fourstate_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire [7:0] scan_out;
  wire sp_ready;
  wire vo_valid;
  wire [63:0] vo_data;
  wire step_busy;
  wire step_done;
  wire step_converged;
  wire step_fault;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // every input other than clocks and resets is held at 0
  zbs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .sp_valid(1'b0),
    .sp_data(64'h0),
    .sp_ready(sp_ready),
    .vo_valid(vo_valid),
    .vo_data(vo_data),
    .vo_ready(1'b0),
    .step_start(1'b0),
    .step_busy(step_busy),
    .step_done(step_done),
    .step_converged(step_converged),
    .step_fault(step_fault),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'h0000),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b000),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b0),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // clocks: 8.333 ns and 13.333 ns, split so that the periods are exact at 1 ps
  initial begin
    forever begin
      #4.166 clk = 1'b1;
      #4.167 clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #6.666 hclk = 1'b1;
      #6.667 hclk = 1'b0;
    end
  end

  // resets at their minimum lengths, both low from time 0
  localparam realtime CLK_PERIOD = 8.333;
  localparam realtime HCLK_PERIOD = 13.333;
  localparam realtime COMPUTE_RESET = (4 * CLK_PERIOD > 3 * HCLK_PERIOD) ? 4 * CLK_PERIOD : 3 * HCLK_PERIOD;
  localparam realtime FABRIC_RESET = (4 * CLK_PERIOD > 2 * HCLK_PERIOD) ? 4 * CLK_PERIOD : 2 * HCLK_PERIOD;

  initial begin
    #(COMPUTE_RESET) rst_n = 1'b1;
    $display("fourstate: rst_n low for %0.3f ns", $realtime);
  end

  // the fabric reset is released 1 ns after an hclk edge, as the bus does
  initial begin
    do
      @(posedge hclk);
    while ($realtime + 1.0 < FABRIC_RESET);
    #1 hresetn = 1'b1;
    $display("fourstate: hresetn low for %0.3f ns", $realtime);
  end

  // sample in the middle of each cycle, from the release of the domain's reset
  localparam int COMPUTE_CYCLES = 400;
  localparam int FABRIC_CYCLES = 250;
  localparam int REPORT_LIMIT = 10;
  int failures = 0;
  int compute_samples = 0;
  int fabric_samples = 0;

  task automatic check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT)
        $error("fourstate: %s is %0h at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b1 && compute_samples < COMPUTE_CYCLES) begin
      compute_samples++;
      check_known("sp_ready", sp_ready);
      check_known("vo_valid", vo_valid);
      check_known("step_busy", step_busy);
      check_known("step_done", step_done);
      check_known("step_converged", step_converged);
      check_known("step_fault", step_fault);
      check_known("scan_out", scan_out);
      if (vo_valid !== 1'b0)
        check_known("vo_data", vo_data);
    end
  end

  always @(negedge hclk) begin
    if (hresetn === 1'b1 && fabric_samples < FABRIC_CYCLES) begin
      fabric_samples++;
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
    end
  end

  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    wait (compute_samples == COMPUTE_CYCLES && fabric_samples == FABRIC_CYCLES);
    @(posedge clk);
    if (failures != 0)
      $error("fourstate: fail, %0d unknown samples in %0d clk and %0d hclk cycles",
             failures, compute_samples, fabric_samples);
    else
      $display("fourstate: pass, outputs known in %0d clk and %0d hclk cycles after reset",
               compute_samples, fabric_samples);
    $finish;
  end

  // time limit, far beyond the sampling window
  initial begin
    #20us;
    $error("fourstate: fail, time limit reached with %0d clk and %0d hclk samples",
           compute_samples, fabric_samples);
    $finish;
  end

endmodule
