# The kit's whole DRC deck, its extra rules included, on the layout of the functional ECO eco2 on the speed
# grade zbs_150 (make LEVEL=zbs_150 ECO=eco2 finish):
#     signoff run signoff/zbs_150_eco2_fulldeck.toml --only drc --out build/signoff/zbs_150_eco2-fulldeck
# Included files add up and cannot override one another, so this file repeats the files of zbs_150_eco2.toml
# and sets [decks] alone. The density rules are left out: the block has no fill, which the chip adds
# (doc/integration.rst).
include = ["signoff/zbs_150_eco2.limits.toml", "signoff/implementation.toml", "signoff/zbs_150.modes.toml",
           "signoff/eco2.faults.toml", "signoff/eco2.coverage.toml"]
name = "zbs_150_eco2"
design = "eco/zbs_150_eco2_design.json"
patience = 3

[files]
synth = "build/eco2_zbs_150/synth.v"
def = "build/zbs_150_eco2/final.def"
gds = "build/zbs_150_eco2/final.gds"

[decks]
extra_rules = true
