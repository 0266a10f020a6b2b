# The kit's whole DRC deck, its extra rules included, on the layout of make finish:
#     signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck
# The density rules are left out: the block has no fill, which the chip adds (doc/integration.rst).
include = "signoff/zbs.common.toml"

[decks]
extra_rules = true
