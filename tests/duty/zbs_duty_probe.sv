// Load-enable duty probe for the bench's workload run (scripts/enable_duty.py). Not part of the design.
//
// zbs_duty_count counts, at each rising edge of its clock over the whole run, the edges at which its enable is
// 1 (the register bank loads), 0 and neither (X or Z), and the edges at which the bank's value differs from its
// value at the previous edge (the bank took a new value in that cycle). At the end of the run it prints
//   DUTY <instance path> <clock> <flip-flops> <edges high> <edges low> <edges unknown> <edges changed>
// The bank binds come from scripts/enable_duty.py's list; this file binds only the generic counts below.
module zbs_duty_count #(
  parameter string CLOCK = "clk",
  parameter int    FLOPS = 1,
  parameter int    W = 1
) (
  input wire         clk,
  input wire         en,
  input wire [W-1:0] q
);
  longint unsigned high;
  longint unsigned low;
  longint unsigned unknown;
  longint unsigned changed;
  logic   [W-1:0]  last;
  bit              started;

  initial begin
    high = 0;
    low = 0;
    unknown = 0;
    changed = 0;
    started = 0;
  end

  always @(posedge clk) begin
    if (en === 1'b1) begin
      high = high + 1;
    end else if (en === 1'b0) begin
      low = low + 1;
    end else begin
      unknown = unknown + 1;
    end
    if (started && (q !== last)) begin
      changed = changed + 1;
    end
    last = q;
    started = 1;
  end

  final begin
    $display("DUTY %m %s %0d %0d %0d %0d %0d", CLOCK, FLOPS, high, low, unknown, changed);
  end
endmodule

// the rising edges of a clock port over the whole run
module zbs_duty_clock #(
  parameter string CLOCK = "clk"
) (
  input wire clk
);
  longint unsigned edges;

  initial begin
    edges = 0;
  end

  always @(posedge clk) begin
    edges = edges + 1;
  end

  final begin
    $display("DUTY_CLOCK %m %s %0d", CLOCK, edges);
  end
endmodule

// every clock gate of the design, with no list: the gate's en input, counted at its own clock input
bind zbs_icg zbs_duty_count #(.CLOCK("clk"), .FLOPS(0), .W(1)) duty_icg_en (.clk(clk), .en(en), .q(en));

// the cycle counts of both clock ports
bind zbs_top zbs_duty_clock #(.CLOCK("clk")) duty_clock_clk (.clk(clk));
bind zbs_top zbs_duty_clock #(.CLOCK("hclk")) duty_clock_hclk (.clk(hclk));
