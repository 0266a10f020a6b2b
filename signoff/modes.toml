# The modes of the 120 MHz levels and their ECOs, with their constraints; the speed grade zbs_150 and its ECO have
# their own (signoff/zbs_150.modes.toml).
[[mode]]
name = "func"
sdc = ["constraints/zbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zbs_shift.sdc"]
