# The whole sign-off run of the functional ECO eco1 on the level zbs: signoff run signoff/zbs_eco1.toml.
# The layout is flow/eco1.tcl's on release 1.3's final database of the level (make LEVEL=zbs ECO=eco1 finish).
include = ["signoff/zbs_eco1.limits.toml", "signoff/eco1.common.toml"]
name = "zbs_eco1"

[files]
synth = "build/eco1/synth.v"
def = "build/zbs_eco1/final.def"
gds = "build/zbs_eco1/final.gds"

# the extra rules run on one core and take over an hour at this die size; the frozen level's release left them
# out too
[decks]
extra_rules = false

# the level's power target (specification, Clock gates); the locked limits hold no power target
[[goal]]
figure = "power_mw"
max = 24.8

# the ECO's own targets (specification, RTL freeze): a small change to a frozen layout
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.3's final layout of the level (the DEF beside the database that the ECO starts from), which make
# rebuilds to its GDS digest before the ECO; sign-off reads layouts as DEF.
[frozen]
start = "build/zbs/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_seq._3900_"]
reason = "the cells that the ECO swept, since after its rewires they drive nothing: u_seq._3900_ (a nor2 of the old sp_hold next state) (runs/eco1.rst)"
