# The kit's whole DRC deck, its extra rules included, on the layout of the functional ECO eco3 on the level zbs_120
# (make LEVEL=zbs_120 ECO=eco3 finish):
#     signoff run signoff/zbs_120_eco3_fulldeck.toml --only drc --out build/signoff/zbs_120_eco3-fulldeck
# Included files add up and cannot override one another, so this file repeats the design and files of
# zbs_120_eco3.toml and sets [decks] alone. The density rules are left out: the block has no fill, which the chip adds
# (doc/integration.rst).
include = ["signoff/zbs_120_eco3.limits.toml", "signoff/eco3.common.toml"]
name = "zbs_120_eco3"

[files]
synth = "build/eco3/synth.v"
def = "build/zbs_120_eco3/final.def"
gds = "build/zbs_120_eco3/final.gds"

[decks]
extra_rules = true
