include = ["signoff/alrakis_tha.limits.toml", "signoff/alrakis_tha.common.toml"]

# a trial of the metal-only procedure on the spare cells, not a release
name = "alrakis_tha_spare_trial"
design = "design.json"

[files]
synth = "build/alrakis_tha/1_synth.v"
def = "build/spare_trial/6_final.def"
gds = "build/spare_trial/6_final.gds"

[frozen]
start = "build/alrakis_tha/6_final.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
