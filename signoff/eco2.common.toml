# What the 120 MHz configurations of the functional ECO eco2 share (signoff/zbs_eco2.toml,
# signoff/zbs_compact_eco2.toml): the design as eco/eco1.patch and eco/eco2.patch change it, whose sources are the
# patched copy in build/eco2/src (make ECO=eco2 eco-source), the implementation, the 120 MHz modes and the faults
# (signoff/eco2.faults.toml).
include = ["signoff/implementation.toml", "signoff/modes.toml", "signoff/eco2.faults.toml", "signoff/eco2.coverage.toml"]
design = "eco/eco2_design.json"
patience = 3
