include = "signoff/dpin.common.toml"
design = "design.json"

[vars]
power_run = "test=workload"
power_mode = "high"
layout_def = "build/dpin/eco/eco.def"     # a metal-only change names its own layout here

[files]
synth = "build/dpin/synth/dpin.v"
def = "$layout_def"
gds = "build/dpin/gds/dpin.gds"
