# The whole sign-off run of the functional ECO eco2 on the level zbs: signoff run signoff/zbs_eco2.toml.
# The layout is flow/functional_eco.tcl's on release 1.5's layout zbs_eco1 (make LEVEL=zbs ECO=eco2 finish).
include = ["signoff/zbs_eco2.limits.toml", "signoff/eco2.common.toml"]
name = "zbs_eco2"

[files]
synth = "build/eco2/synth.v"
def = "build/zbs_eco2/final.def"
gds = "build/zbs_eco2/final.gds"

# the extra rules run on one core and take over an hour at this die size; signoff/zbs_eco2_fulldeck.toml runs
# them on the final layout
[decks]
extra_rules = false

# the level's power target (specification, Clock gates); the locked limits hold no power target
[[goal]]
figure = "power_mw"
max = 24.8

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

# the start: release 1.5's final layout of the level (the DEF beside the database that the ECO starts from),
# which make rebuilds to its GDS digest before the ECO; sign-off reads layouts as DEF
[frozen]
start = "build/zbs_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs._1722_", "u_regs._1714_", "u_regs._1719_", "u_regs._1720_", "u_regs._1691_", "u_regs._1713_", "u_regs._1690_"]
reason = "the cells that the ECO swept, since after its rewires they drive nothing: the old OR tree of the pending bits and the input buffer into the D pin of the register behind FAULT.LOST, which eco2 replaces by a copy of the synthesis' tree with the copy in flight (runs/eco2.rst)"
