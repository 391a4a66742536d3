include = ["signoff/topsail_ulc.limits.toml", "signoff/topsail_ulc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/topsail_ulc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
