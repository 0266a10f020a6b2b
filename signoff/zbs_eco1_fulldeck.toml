# The kit's whole DRC deck, its extra rules included, on the layout of the functional ECO eco1 on the level
# zbs (make LEVEL=zbs ECO=eco1 finish):
#     signoff run signoff/zbs_eco1_fulldeck.toml --only drc --out build/signoff/zbs_eco1-fulldeck
# Included files add up and cannot override one another, so this file repeats the files of zbs_eco1.toml
# and sets [decks] alone. The density rules are left out: the block has no fill, which the chip adds
# (doc/integration.rst).
include = ["signoff/zbs_eco1.limits.toml", "signoff/eco1.common.toml"]
name = "zbs_eco1"

[files]
synth = "build/eco1/synth.v"
def = "build/zbs_eco1/final.def"
gds = "build/zbs_eco1/final.gds"

[decks]
extra_rules = true
