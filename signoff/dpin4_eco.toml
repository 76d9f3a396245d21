include = "signoff/dpin4.common.toml"
design = "build/eco/src/dpin4.json"

# RELEASE 1.3
# PACKET_GAP reads the largest gap of the snapshot interval. The change is a
# metal-only ECO on the spare cells of the release 1.2 layout (make eco),
# signed off against the patched RTL and bench (make eco-source).
[vars]
power_run = "test=workload"
power_mode = "high"
eco_dir = "build/dpin4/packet_gap"

[files]
synth = "$eco_dir/synth/dpin4.v"
def = "$eco_dir/eco.def"
gds = "$eco_dir/dpin4.gds"

[frozen]
start = "build/dpin4/route/route.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "V4"]
reason = "a metal-only change keeps every cell, fill and tap of release 1.2 where it stands, with its pins and outline, and may change only the masks of M1 to M4 and V0 to V3"
