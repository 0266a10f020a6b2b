# What both frozen levels' sign-off runs share: the design, as frozen, its faults, and the implementation
# (signoff/implementation.toml); each level's NAME.common.toml includes this file with its locked limits, and
# names its build.
include = ["signoff/implementation.toml", "signoff/modes.toml"]
design = "design.json"
patience = 3

# faults of the load-update unit's shared datapath (specification, Load-update pipeline): the locked bench must
# see a wrong operand slot, two products on the wrong phase of their multiplier, and a break of the entry rule
# (the last is caught by the RTL's assertion of the rule)
[[fault]]
patch = "tests/faults/slot_read_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/multiplier_phases_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_rule_broken.patch"
fails = "bench"

# a register-bank clock gate whose enable misses one of its bank's load conditions (specification, Clock gates)
[[fault]]
patch = "tests/faults/gate_enable_missing.patch"
fails = "bench"
