include = ["signoff/topsail_ulc_eco1.limits.toml", "signoff/topsail_ulc.common.toml"]
name = "topsail_ulc_eco1"
design = "eco/design.json"

[files]
synth = "build/eco/synth/topsail_ulc.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# ECO 1 is made on the routed release 1.2 layout, which the ECO's stages take as their start
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5"]
except = [
    "FILLER_*",
    "u_crossbar/u_sector*/write_magnitude*",
    "u_crossbar/round_end*",
    "u_apb/u_registers/g_peak*",
    "u_apb/u_registers/peak*",
]
reason = "Fill is placed again around the new cells. The new flops (each sector's write magnitude, the round end, and the register file's round peaks and PEAK<s>) join clock tree leaves. The cells of the replaced cones are listed by the ECO's patch stage and given below as they are removed."
