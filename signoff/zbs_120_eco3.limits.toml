# Solenodon-ZBS feeder solver, ECO eco3 on the level "zbs_120": the released function with eco3's correction, in the
# frozen outline of "zbs": the limits from the specification for "zbs", unchanged.
kind = "block"
kit = "ihp-sg13g2"
# Ceiling: about twice the planned 33,000 placed standard cells.
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Compute clock: 120 MHz at the slow corner, with OCV; hold also at the fast corner.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Fabric clock: 75 MHz, asynchronous to the compute clock.
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

# Scan shift: both clock ports driven at 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# Set-point stream (sp_valid, sp_data in; sp_ready out): 3.3 ns.
[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Voltage stream (vo_valid, vo_data out; vo_ready in): 3.8 ns.
[[timing.port]]
name = "vo_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Step control: 4.2 ns both ways.
[[timing.port]]
name = "step_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# AHB-Lite slave on the fabric clock: 6.0 ns in, 6.7 ns out.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]

# Every port, clocks included: the driver and load that chip integration assumes.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Sustained run: cycles per iteration, as the bench prints it ("FIGURE cycles_per_iteration N").
[[goal]]
figure = "bench_cycles_per_iteration"
max = 900

# Load update, from a finished row's accumulator to its current written ("FIGURE load_update_cycles N").
[[goal]]
figure = "bench_load_update_cycles"
max = 22

# Step: from step_start to step_done, at most 50 us at 120 MHz ("FIGURE step_cycles N", the largest in the run).
[[goal]]
figure = "bench_step_cycles"
max = 6000

# Outline, fixed at RTL freeze: 1.6:1 at 54% starting utilization of the frozen netlist gives a die of
# 2019.84 x 1262.52 um (2,550,088 um2).
[[goal]]
figure = "die_area_um2"
min = 2550000
max = 2550100
