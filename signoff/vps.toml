include = "signoff/vps.limits.toml"
design = "design.json"

[files]
synth = "build/vps/synth/vps.v"
odb = "build/vps/final/vps.odb"
gds = "build/vps/final/vps.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/vps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vps_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
