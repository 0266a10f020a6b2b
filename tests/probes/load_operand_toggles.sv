// Probe of the load-update unit's shared multipliers, a second top beside the bench (zbs_tb): at each rising
// edge of the unit's clock after the compute reset it compares each multiplier's operand inputs (a, b and,
// for M0 and M3, the negate input) with their values at the edge before, and counts the cycles in which they
// changed, apart for the cycles whose product a step reads (used) and the others (idle). It reads names that
// the unit has in release 1.1 and with the operand hold, and changes nothing. Run by tests/probes/run_probe.sh.
module load_operand_toggles;

  wire        clk = zbs_tb.dut.u_load.clk;
  wire        rst_n = zbs_tb.dut.u_load.rst_n;
  wire        in_valid = zbs_tb.dut.u_load.in_valid;
  wire [11:1] valid = zbs_tb.dut.u_load.valid;

  wire [41:0] m0_operands = {zbs_tb.dut.u_load.u_m0.a, zbs_tb.dut.u_load.u_m0.b, zbs_tb.dut.u_load.u_m0.negate_product};
  wire [33:0] m1_operands = {zbs_tb.dut.u_load.u_m1.a, zbs_tb.dut.u_load.u_m1.b};
  wire [31:0] m2_operands = {zbs_tb.dut.u_load.u_m2.a, zbs_tb.dut.u_load.u_m2.b};
  wire [32:0] m3_operands = {zbs_tb.dut.u_load.u_m3.a, zbs_tb.dut.u_load.u_m3.b, zbs_tb.dut.u_load.u_m3.negate_product};

  // a cycle is used when the product register loaded at its end is read by a step
  wire        m0_used = in_valid | valid[7] | valid[8];
  wire        m1_used = in_valid | valid[4] | valid[5];
  wire        m23_used = valid[9] | valid[10];

  reg  [41:0] m0_last;
  reg  [33:0] m1_last;
  reg  [31:0] m2_last;
  reg  [32:0] m3_last;
  reg         started = 1'b0;
  integer     cycles = 0;
  integer     m0_idle = 0, m1_idle = 0, m23_idle = 0;
  integer     m0_used_change = 0, m1_used_change = 0, m2_used_change = 0, m3_used_change = 0;
  integer     m0_idle_change = 0, m1_idle_change = 0, m2_idle_change = 0, m3_idle_change = 0;
  integer     m0_idle_bits = 0, m1_idle_bits = 0, m2_idle_bits = 0, m3_idle_bits = 0;
  // changes in the first idle cycle after a used one, which a select from the unit's registers cannot hold
  // where the used cycle's step is not stage 1 (the select would have to know that no request enters)
  integer     m0_first = 0, m1_first = 0, m2_first = 0, m3_first = 0;
  reg         m0_was_used = 1'b0, m1_was_used = 1'b0, m23_was_used = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && started) begin
      cycles = cycles + 1;
      if (m0_used) begin
        m0_used_change = m0_used_change + (m0_operands !== m0_last);
      end else begin
        m0_idle = m0_idle + 1;
        m0_idle_change = m0_idle_change + (m0_operands !== m0_last);
        m0_idle_bits = m0_idle_bits + $countones(m0_operands ^ m0_last);
        m0_first = m0_first + (m0_was_used && m0_operands !== m0_last);
      end
      if (m1_used) begin
        m1_used_change = m1_used_change + (m1_operands !== m1_last);
      end else begin
        m1_idle = m1_idle + 1;
        m1_idle_change = m1_idle_change + (m1_operands !== m1_last);
        m1_idle_bits = m1_idle_bits + $countones(m1_operands ^ m1_last);
        m1_first = m1_first + (m1_was_used && m1_operands !== m1_last);
      end
      if (m23_used) begin
        m2_used_change = m2_used_change + (m2_operands !== m2_last);
        m3_used_change = m3_used_change + (m3_operands !== m3_last);
      end else begin
        m23_idle = m23_idle + 1;
        m2_idle_change = m2_idle_change + (m2_operands !== m2_last);
        m3_idle_change = m3_idle_change + (m3_operands !== m3_last);
        m2_idle_bits = m2_idle_bits + $countones(m2_operands ^ m2_last);
        m3_idle_bits = m3_idle_bits + $countones(m3_operands ^ m3_last);
        m2_first = m2_first + (m23_was_used && m2_operands !== m2_last);
        m3_first = m3_first + (m23_was_used && m3_operands !== m3_last);
      end
    end
    started = (rst_n === 1'b1);
    m0_was_used = m0_used;
    m1_was_used = m1_used;
    m23_was_used = m23_used;
    m0_last = m0_operands;
    m1_last = m1_operands;
    m2_last = m2_operands;
    m3_last = m3_operands;
  end

  final begin
    $display("PROBE cycles %0d", cycles);
    $display("PROBE multiplier idle_cycles changed_idle changed_first_idle changed_used toggled_bits_idle");
    $display("PROBE M0 %0d %0d %0d %0d %0d", m0_idle, m0_idle_change, m0_first, m0_used_change, m0_idle_bits);
    $display("PROBE M1 %0d %0d %0d %0d %0d", m1_idle, m1_idle_change, m1_first, m1_used_change, m1_idle_bits);
    $display("PROBE M2 %0d %0d %0d %0d %0d", m23_idle, m2_idle_change, m2_first, m2_used_change, m2_idle_bits);
    $display("PROBE M3 %0d %0d %0d %0d %0d", m23_idle, m3_idle_change, m3_first, m3_used_change, m3_idle_bits);
  end

endmodule
