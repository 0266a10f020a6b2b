# The modes of the speed grade zbs_150 and of its ECO, with their constraints: the grade's functional
# constraints (clk at 6.667 ns) and the shift constraints that every level shares.
[[mode]]
name = "func"
sdc = ["constraints/zbs_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zbs_shift.sdc"]
