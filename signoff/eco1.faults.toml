# The project's four faults on the RTL with the ECO eco1's patch, which the ECO configurations
# (signoff/eco1.common.toml) and the speed grade zbs_150 (signoff/zbs_150.toml) share. Each fault is planted in
# rtl/, and its build makes the patched copy again from the faulted sources and the ECO's patch, since the
# bench compiles the copy. The build names the level, since a run that make starts (make signoff) passes its
# own LEVEL down, and the speed grade takes no ECO.

# faults of the load-update unit's shared datapath (specification, Load-update pipeline): the locked bench must
# see a wrong operand slot, two products on the wrong phase of their multiplier, and a break of the entry rule
# (the last is caught by the RTL's assertion of the rule)
[[fault]]
patch = "tests/faults/slot_read_late.patch"
build = "make LEVEL=zbs ECO=eco1 eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/multiplier_phases_swapped.patch"
build = "make LEVEL=zbs ECO=eco1 eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_rule_broken.patch"
build = "make LEVEL=zbs ECO=eco1 eco-source"
fails = "bench"

# a register-bank clock gate whose enable misses one of its bank's load conditions (specification, Clock gates)
[[fault]]
patch = "tests/faults/gate_enable_missing.patch"
build = "make LEVEL=zbs ECO=eco1 eco-source"
fails = "bench"
