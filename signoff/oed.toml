include = ["signoff/oed.limits.toml", "signoff/oed_sources.toml", "signoff/oed_common.toml"]

[files]
synth = "build/oed/synth/oed.v"
def = "build/oed/final/oed.def"
gds = "build/oed/final/oed.gds"
