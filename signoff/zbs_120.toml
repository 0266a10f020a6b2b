# The whole sign-off run of the level zbs_120: signoff run signoff/zbs_120.toml
# The released function (the frozen RTL with eco/eco1.patch and eco/eco2.patch, compiled from the patched copy in
# build/eco2/src) laid out anew at 120 MHz in the frozen outline of zbs (make LEVEL=zbs_120 finish), with the flow
# timed by the matched set-up; it takes the place of zbs_eco2 in the chip (specification, Level zbs_120).
include = ["signoff/zbs_120.limits.toml", "signoff/eco2.common.toml"]
name = "zbs_120"

[files]
synth = "build/zbs_120/synth.v"
def = "build/zbs_120/final.def"
gds = "build/zbs_120/final.gds"

# the extra rules run on one core and take over an hour at this die size
[decks]
extra_rules = false

# the recovery's goals (specification, Level zbs_120): power in the workload run at the typical corner, from
# zbs_eco2's 19.72 mW, and the placed cells' area, from zbs_eco2's 629,158 um2; the locked limits hold neither
[[goal]]
figure = "power_mw"
max = 19.4

[[goal]]
figure = "cell_area_um2"
max = 600000

# the footprint of zbs, which the level keeps so that the chip can take it in the place of zbs_eco2: its ports, pin
# shapes, pin order and outline, against the frozen level's final layout (make LEVEL=zbs finish); the supply
# shapes are make check-footprint's
[frozen]
start = "build/zbs/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
