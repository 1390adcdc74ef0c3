include = ["signoff/psc_top.limits.toml", "signoff/psc_top_common.toml"]
design = "designs/psc_top.json"

[files]
synth = "build/psc_top/synth/synth.v"
def = "build/psc_top/final.def"
gds = "build/psc_top/final.gds"
