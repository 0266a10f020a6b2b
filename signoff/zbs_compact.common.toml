# Everything that the whole sign-off run of the level zbs_compact (zbs_compact.toml) and the run of the kit's
# whole DRC deck on it (zbs_compact_fulldeck.toml) share; each of those includes this file and sets [decks] alone.
include = ["signoff/zbs_compact.limits.toml", "signoff/common.toml"]
name = "zbs_compact"

[files]
synth = "build/zbs_compact/synth.v"
def = "build/zbs_compact/final.def"
gds = "build/zbs_compact/final.gds"
