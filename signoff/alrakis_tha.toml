include = ["signoff/alrakis_tha.limits.toml", "signoff/alrakis_tha.common.toml"]
design = "design.json"

[files]
synth = "build/alrakis_tha/1_synth.v"
def = "build/alrakis_tha/6_final.def"
gds = "build/alrakis_tha/6_final.gds"
