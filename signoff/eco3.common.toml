# What the configurations of the functional ECO eco3 share (signoff/zbs_120_eco3.toml and its whole-deck file):
# the design as eco/eco1.patch, eco/eco2.patch and eco/eco3.patch change it, whose sources are the patched copy in
# build/eco3/src (make LEVEL=zbs_120 ECO=eco3 eco-source), the implementation, the 120 MHz modes, the faults
# (signoff/eco3.faults.toml) and eco2's coverage exclusion, which eco3 leaves as it is (signoff/eco2.coverage.toml).
include = ["signoff/implementation.toml", "signoff/modes.toml", "signoff/eco3.faults.toml", "signoff/eco2.coverage.toml"]
design = "eco/eco3_design.json"
patience = 3
