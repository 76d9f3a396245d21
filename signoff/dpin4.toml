include = "signoff/dpin4.common.toml"
design = "designs/dpin4.json"

[vars]
power_run = "test=workload"
power_mode = "high"
layout_def = "build/dpin4/eco/eco.def"     # a metal-only change names its own layout here

[files]
synth = "build/dpin4/synth/dpin4.v"
def = "$layout_def"
gds = "build/dpin4/gds/dpin4.gds"
