include = "signoff/sav_confirm.limits.toml"
design = "designs/sav_confirm.json"

[files]
synth = "build/sav_confirm/1_synth.v"
odb = "build/sav_confirm/6_final.odb"
gds = "build/sav_confirm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sav_confirm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sav_confirm.shift.sdc"]

# Partition ports, registered on both sides of the boundary
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Models of the other levels' macros, for the top-level bench
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/thermal_sensor_env.sv", "models/thermal_sensor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement, so the RTL leaves scan_in unread and ties scan_out low"
