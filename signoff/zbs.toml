include = "signoff/zbs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/zbs/synth.v"
def = "build/zbs/final.def"
gds = "build/zbs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zbs_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# hresetn is released synchronously to hclk, so its recovery and removal are timed like the AHB inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 6.0]

# scan ports: functional mode only sees the last flop of each chain; shift runs at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "sp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "vo_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "step_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]

# the kit's SRAM Liberty states the read-data pins' capacitance limit as 6.4e-14 under a picofarad unit, while
# their delay tables run to 0.064 pF; the SDCs hold these pins to 0.064 pF
[[timing.macro_pin]]
name = ["u_zmem0.u_macro/A_DOUT*", "u_zmem1.u_macro/A_DOUT*", "u_zmem2.u_macro/A_DOUT*", "u_imem0.u_macro/A_DOUT*", "u_imem1.u_macro/A_DOUT*", "u_vmem.u_macro/A_DOUT*", "u_lmem.u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip for its 0.064 pF tables"
