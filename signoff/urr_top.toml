include = "signoff/urr_top_common.toml"
design = "design.json"

[files]
synth = "build/urr_top/synth/urr_top.v"
def = "build/urr_top/final/urr_top.def"
gds = "build/urr_top/final/urr_top.gds"
