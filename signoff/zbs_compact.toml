# The whole sign-off run of the derivative level: signoff run signoff/zbs_compact.toml
include = "signoff/zbs_compact.common.toml"

# the extra rules run on one core and take over an hour at this die size; a release leaves them out too, and
# signoff/zbs_compact_fulldeck.toml runs them on the hand-off layout
[decks]
extra_rules = false

# release 1.2's power target, which the derivative carries: the workload run at the typical corner, 20 % below
# release 1.1's 31.01 mW (specification, Clock gates); the locked limits hold no power target
[[goal]]
figure = "power_mw"
max = 24.8
