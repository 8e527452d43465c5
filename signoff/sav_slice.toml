include = "signoff/sav_slice.limits.toml"
design = "designs/sav_slice.json"

[files]
synth = "build/sav_slice/1_synth.v"
odb = "build/sav_slice/6_final.odb"
gds = "build/sav_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sav_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sav_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement, so the RTL ties scan_out low"
