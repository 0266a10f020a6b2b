# The kit's whole DRC deck, its extra rules included, on the layout of the functional ECO eco2 on the level
# zbs (make LEVEL=zbs ECO=eco2 finish):
#     signoff run signoff/zbs_eco2_fulldeck.toml --only drc --out build/signoff/zbs_eco2-fulldeck
# Included files add up and cannot override one another, so this file repeats the files of zbs_eco2.toml
# and sets [decks] alone. The density rules are left out: the block has no fill, which the chip adds
# (doc/integration.rst).
include = ["signoff/zbs_eco2.limits.toml", "signoff/eco2.common.toml"]
name = "zbs_eco2"

[files]
synth = "build/eco2/synth.v"
def = "build/zbs_eco2/final.def"
gds = "build/zbs_eco2/final.gds"

[decks]
extra_rules = true
