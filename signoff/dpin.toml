include = "signoff/dpin.limits.toml"
design = "design.json"

[files]
synth = "build/dpin/synth/dpin.v"
def = "build/dpin/route/route.def"
gds = "build/dpin/gds/dpin.gds"

# MODES
[[mode]]
name = "high"
sdc = ["constraints/dpin_high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/dpin_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpin_shift.sdc"]

# MACROS
# The kit's models of these register files have the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after the first global placement"

# POWER
[power]
workload = "test=workload"
