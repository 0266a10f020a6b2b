# Everything that the whole sign-off run of the level zbs (zbs.toml) and the run of the kit's whole DRC deck
# on it (zbs_fulldeck.toml) share; each of those includes this file and sets [decks] alone.
include = ["signoff/zbs.limits.toml", "signoff/common.toml"]
name = "zbs"

[files]
synth = "build/zbs/synth.v"
def = "build/zbs/final.def"
gds = "build/zbs/final.gds"
