# The kit's whole DRC deck, its extra rules included, on the final layout of the level zbs_120
# (make LEVEL=zbs_120 finish):
#     signoff run signoff/zbs_120_fulldeck.toml --only drc --out build/signoff/zbs_120-fulldeck
# Included files add up and cannot override one another, so this file repeats the design and files of
# zbs_120.toml and sets [decks] alone. The density rules are left out: the block has no fill, which the chip adds
# (doc/integration.rst).
include = ["signoff/zbs_120.limits.toml", "signoff/eco2.common.toml"]
name = "zbs_120"

[files]
synth = "build/zbs_120/synth.v"
def = "build/zbs_120/final.def"
gds = "build/zbs_120/final.gds"

[decks]
extra_rules = true
