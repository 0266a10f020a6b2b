# The project's four faults on the RTL with the patches of the ECOs eco1, eco2 and eco3, which the eco3
# configurations share (signoff/eco3.common.toml). Each fault is planted in rtl/, and its build makes the patched
# copy again from the faulted sources and the three patches, since the bench compiles the copy. The build names
# the level zbs_120, the one level that takes eco3, since a run that make starts passes its own LEVEL down.

# faults of the load-update unit's shared datapath (specification, Load-update pipeline): the locked bench must
# see a wrong operand slot, two products on the wrong phase of their multiplier, and a break of the entry rule
# (the last is caught by the RTL's assertion of the rule)
[[fault]]
patch = "tests/faults/slot_read_late.patch"
build = "make LEVEL=zbs_120 ECO=eco3 eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/multiplier_phases_swapped.patch"
build = "make LEVEL=zbs_120 ECO=eco3 eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_rule_broken.patch"
build = "make LEVEL=zbs_120 ECO=eco3 eco-source"
fails = "bench"

# a register-bank clock gate whose enable misses one of its bank's load conditions (specification, Clock gates)
[[fault]]
patch = "tests/faults/gate_enable_missing.patch"
build = "make LEVEL=zbs_120 ECO=eco3 eco-source"
fails = "bench"
