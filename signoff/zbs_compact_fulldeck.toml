# The kit's whole DRC deck, its extra rules included, on the layout of make LEVEL=zbs_compact finish:
#     signoff run signoff/zbs_compact_fulldeck.toml --only drc --out build/signoff/zbs_compact-fulldeck
# The density rules are left out: the block has no fill, which the chip adds (doc/integration.rst).
include = "signoff/zbs_compact.common.toml"

[decks]
extra_rules = true
