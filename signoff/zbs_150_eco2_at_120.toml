# The power of the speed grade's final layout (release 1.7's zbs_150_eco2) on the 120 MHz workload: the grade's
# netlist and parasitics, the 120 MHz design file (eco/eco2_design.json) and modes, and the limits of zbs_120
# (clk 8.333 ns). It measures what a netlist repaired against the sign-off timer costs at 120 MHz (runs/zbs_120.rst):
# signoff run signoff/zbs_150_eco2_at_120.toml --only power --out build/signoff/zbs_150_eco2_at_120
# Only its power check is run; the layout is judged at 150 MHz by signoff/zbs_150_eco2.toml.
include = ["signoff/zbs_120.limits.toml", "signoff/eco2.common.toml"]
name = "zbs_150_eco2_at_120"

[files]
synth = "build/eco2_zbs_150/synth.v"
def = "build/zbs_150_eco2/final.def"
gds = "build/zbs_150_eco2/final.gds"
