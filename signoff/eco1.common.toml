# What both levels' configurations of the functional ECO eco1 share (signoff/zbs_eco1.toml,
# signoff/zbs_compact_eco1.toml): the design as eco/eco1.patch changes it, whose sources are the patched copy in
# build/eco1/src (make ECO=eco1 eco-source), the implementation, and the faults. Each fault is planted in rtl/,
# and its build makes the patched copy again from the faulted sources and the ECO's patch, since the bench
# compiles the copy.
include = "signoff/implementation.toml"
design = "eco/eco1_design.json"
patience = 3

# faults of the load-update unit's shared datapath (specification, Load-update pipeline): the locked bench must
# see a wrong operand slot, two products on the wrong phase of their multiplier, and a break of the entry rule
# (the last is caught by the RTL's assertion of the rule)
[[fault]]
patch = "tests/faults/slot_read_late.patch"
build = "make ECO=eco1 eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/multiplier_phases_swapped.patch"
build = "make ECO=eco1 eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_rule_broken.patch"
build = "make ECO=eco1 eco-source"
fails = "bench"

# a register-bank clock gate whose enable misses one of its bank's load conditions (specification, Clock gates)
[[fault]]
patch = "tests/faults/gate_enable_missing.patch"
build = "make ECO=eco1 eco-source"
fails = "bench"
