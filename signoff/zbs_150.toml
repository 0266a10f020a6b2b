# The whole sign-off run of the speed grade zbs_150: signoff run signoff/zbs_150.toml
# Release 1.5's function (the frozen RTL with eco/eco1.patch, compiled from the patched copy in build/eco1/src)
# laid out anew for a compute clock of 150 MHz in the frozen outline of zbs (make LEVEL=zbs_150 finish). Its
# design file is eco1's with the clk period and the flow's constraints of the grade.
include = ["signoff/zbs_150.limits.toml", "signoff/implementation.toml", "signoff/zbs_150.modes.toml",
           "signoff/eco1.faults.toml"]
name = "zbs_150"
design = "eco/zbs_150_design.json"
patience = 3

[files]
synth = "build/zbs_150/synth.v"
def = "build/zbs_150/final.def"
gds = "build/zbs_150/final.gds"

# the extra rules run on one core and take over an hour at this die size; signoff/zbs_150_fulldeck.toml runs
# them on the grade's final layout
[decks]
extra_rules = false

# the grade's power target (specification, Speed grade zbs_150): release 1.5's 164 pJ a cycle at 150 MHz is
# 24.65 mW, with room for the cells that the faster clock adds; the locked limits hold no power target
[[goal]]
figure = "power_mw"
max = 27.0

# the footprint of zbs, which the grade keeps so that the chip can take either grade in the same place: its
# ports, pin shapes, pin order and outline, against the frozen level's final layout (make LEVEL=zbs finish)
[frozen]
start = "build/zbs/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
