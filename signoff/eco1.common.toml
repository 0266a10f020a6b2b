# What both levels' configurations of the functional ECO eco1 share (signoff/zbs_eco1.toml,
# signoff/zbs_compact_eco1.toml): the design as eco/eco1.patch changes it, whose sources are the patched copy in
# build/eco1/src (make ECO=eco1 eco-source), the implementation, the 120 MHz modes and the faults
# (signoff/eco1.faults.toml).
include = ["signoff/implementation.toml", "signoff/modes.toml", "signoff/eco1.faults.toml"]
design = "eco/eco1_design.json"
patience = 3
