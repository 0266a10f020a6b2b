# The kit's whole DRC deck, its extra rules included, on the final layout of the speed grade zbs_150
# (make LEVEL=zbs_150 finish):
#     signoff run signoff/zbs_150_fulldeck.toml --only drc --out build/signoff/zbs_150-fulldeck
# Included files add up and cannot override one another, so this file repeats the design and files of
# zbs_150.toml and sets [decks] alone. The density rules are left out: the block has no fill, which the chip adds
# (doc/integration.rst).
include = ["signoff/zbs_150.limits.toml", "signoff/implementation.toml", "signoff/eco1.faults.toml"]
name = "zbs_150"
design = "eco/zbs_150_design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/zbs_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zbs_shift.sdc"]

[files]
synth = "build/zbs_150/synth.v"
def = "build/zbs_150/final.def"
gds = "build/zbs_150/final.gds"

[decks]
extra_rules = true
