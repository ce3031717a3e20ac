include = "signoff/vps.limits.toml"
design = "design.json"

# About 100,000 cells with ten macros
patience = 2

[files]
synth = "build/vps/synth/vps.v"
odb = "build/vps/final/vps.odb"
gds = "build/vps/final/vps.gds"

[[macro]]
name = "fakeram_256x128"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vps_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the power grid and stitched after placement; the RTL ties scan_out low"
