include = ["signoff/topsail_ulc_eco1.limits.toml", "signoff/topsail_ulc.common.toml"]
name = "topsail_ulc_eco1"
design = "eco/design.json"

[files]
synth = "build/eco/synth/topsail_ulc.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"
