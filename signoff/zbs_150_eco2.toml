# The whole sign-off run of the functional ECO eco2 on the speed grade zbs_150: signoff run
# signoff/zbs_150_eco2.toml. The layout is flow/functional_eco.tcl's on release 1.6's final layout of the grade
# (make LEVEL=zbs_150 ECO=eco2 finish), with the new cells from a synthesis of the eco2 copy at the grade's
# constraints (build/eco2_zbs_150/synth.v); the design file, the modes and the layout tool's timing set-up are
# the grade's, so that no part of it is read at 120 MHz.
include = ["signoff/zbs_150_eco2.limits.toml", "signoff/implementation.toml", "signoff/zbs_150.modes.toml",
           "signoff/eco2.faults.toml", "signoff/eco2.coverage.toml"]
name = "zbs_150_eco2"
design = "eco/zbs_150_eco2_design.json"
patience = 3

[files]
synth = "build/eco2_zbs_150/synth.v"
def = "build/zbs_150_eco2/final.def"
gds = "build/zbs_150_eco2/final.gds"

# the extra rules run on one core and take over an hour at this die size; signoff/zbs_150_eco2_fulldeck.toml
# runs them on the final layout
[decks]
extra_rules = false

# the grade's power target (specification, Speed grade zbs_150); the locked limits hold no power target
[[goal]]
figure = "power_mw"
max = 27.0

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

# the start: release 1.6's final layout of the grade, which make rebuilds to its GDS digest before the ECO;
# the grade's footprint against zbs is make check-footprint's
[frozen]
start = "build/zbs_150/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs._1754_", "u_regs._1744_", "u_regs._1749_", "u_regs._1752_", "u_regs._1743_", "u_regs._1751_", "u_regs._1750_"]
reason = "the cells that the ECO swept, since after its rewires they drive nothing: the old OR tree of the pending bits and the input buffer into the D pin of the register behind FAULT.LOST, which eco2 replaces by a copy of the synthesis' tree with the copy in flight (runs/eco2.rst)"
