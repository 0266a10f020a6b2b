# The whole sign-off run of the functional ECO eco3 on the level zbs_120: signoff run signoff/zbs_120_eco3.toml.
# The layout is flow/functional_eco.tcl's on release 1.9's layout zbs_120 (make LEVEL=zbs_120 ECO=eco3 finish); it
# takes the place of zbs_120 in the chip, with the cell name zbs_top (specification, Functional ECO eco3).
include = ["signoff/zbs_120_eco3.limits.toml", "signoff/eco3.common.toml"]
name = "zbs_120_eco3"

[files]
synth = "build/eco3/synth.v"
def = "build/zbs_120_eco3/final.def"
gds = "build/zbs_120_eco3/final.gds"

# the extra rules run on one core and take over an hour at this die size; signoff/zbs_120_eco3_fulldeck.toml runs
# them on the final layout
[decks]
extra_rules = false

# the level's goals (specification, Level zbs_120), which the ECO keeps
[[goal]]
figure = "power_mw"
max = 19.4

[[goal]]
figure = "cell_area_um2"
max = 600000

# the ECO's own targets (specification, RTL freeze): a small change to a released layout
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

# the start: release 1.9's final layout of zbs_120 (the DEF beside the database that the ECO starts from), which
# make rebuilds to its GDS digest before the ECO; sign-off reads layouts as DEF. The footprint of zbs, which the
# start keeps, is make check-footprint's.
[frozen]
start = "build/zbs_120/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs._1781_", "u_regs._1769_", "u_regs._1774_", "u_regs._1780_"]
reason = "the cells that the ECO swept, since after its rewire they drive nothing: the old tree of the pending bits, the input buffer and the copy in flight into the D pin of the register behind FAULT.LOST, which eco3 replaces by a copy of the synthesis' tree with the beat accepted at the edge (runs/zbs_120_eco3.rst)"
