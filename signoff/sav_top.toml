include = "signoff/sav_top.limits.toml"
design = "designs/sav_top.json"
patience = 4

[files]
synth = "build/sav_top/1_synth.v"
odb = "build/sav_top/6_final.odb"
gds = "build/sav_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sav_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sav_top.shift.sdc"]

# Scan ports are timed in shift; in func they carry no data, and chains 0 to
# 9 end on partition pins that keep 400 ps of their own
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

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
reason = "scan flops are stitched into chains after placement, so the RTL ties the top's own scan_out bits low"

[power]
from_ns = "loaded_start_ns"
to_ns = "loaded_end_ns"

# Partitions, hardened and placed as blocks
# Each is judged by its own run first, which the levels check reads.
[[macro]]
name = "sav_slice"
lef = "build/sav_slice/sav_slice.lef"
gds = "build/sav_slice/6_final.gds"
lib = { slow = "build/sav_slice/sav_slice_ss.lib", typical = "build/sav_slice/sav_slice_tt.lib", fast = "build/sav_slice/sav_slice_ff.lib" }

[[macro]]
name = "sav_confirm"
lef = "build/sav_confirm/sav_confirm.lef"
gds = "build/sav_confirm/6_final.gds"
lib = { slow = "build/sav_confirm/sav_confirm_ss.lib", typical = "build/sav_confirm/sav_confirm_tt.lib", fast = "build/sav_confirm/sav_confirm_ff.lib" }


# Ports that the specification leaves unused
[[allow]]
what = "unread_input"
names = [
  "pkt_src_addr[0]", "pkt_src_addr[1]", "pkt_src_addr[2]", "pkt_src_addr[3]",
  "pkt_src_addr[4]", "pkt_src_addr[5]", "pkt_src_addr[6]", "pkt_src_addr[7]",
  "pkt_src_addr[32]", "pkt_src_addr[33]", "pkt_src_addr[34]",
  "pkt_src_addr[35]", "pkt_src_addr[36]", "pkt_src_addr[37]",
  "pkt_src_addr[38]", "pkt_src_addr[39]", "pkt_src_addr[40]",
  "pkt_src_addr[41]", "pkt_src_addr[42]", "pkt_src_addr[43]",
  "pkt_src_addr[44]", "pkt_src_addr[45]", "pkt_src_addr[46]",
  "pkt_src_addr[47]", "pkt_src_addr[48]", "pkt_src_addr[49]",
  "pkt_src_addr[50]", "pkt_src_addr[51]", "pkt_src_addr[52]",
  "pkt_src_addr[53]", "pkt_src_addr[54]", "pkt_src_addr[55]",
  "pkt_src_addr[56]", "pkt_src_addr[57]", "pkt_src_addr[58]",
  "pkt_src_addr[59]", "pkt_src_addr[60]", "pkt_src_addr[61]",
  "pkt_src_addr[62]", "pkt_src_addr[63]", "pkt_src_addr[64]",
  "pkt_src_addr[65]", "pkt_src_addr[66]", "pkt_src_addr[67]",
  "pkt_src_addr[68]", "pkt_src_addr[69]", "pkt_src_addr[70]",
  "pkt_src_addr[71]", "pkt_src_addr[72]", "pkt_src_addr[73]",
  "pkt_src_addr[74]", "pkt_src_addr[75]", "pkt_src_addr[76]",
  "pkt_src_addr[77]", "pkt_src_addr[78]", "pkt_src_addr[79]"
]
reason = "address bits outside the key fold (Interface, Key fold): the key keeps bits 127:80 of an IPv6 address and bits 31:8 of an IPv4 one"

[[allow]]
what = "constant_output"
names = [
  "ring_out_data[32]", "ring_out_data[33]", "ring_out_data[34]",
  "ring_out_data[35]", "ring_out_data[36]", "ring_out_data[37]",
  "ring_out_data[38]", "ring_out_data[39]"
]
reason = "bits 39:32 of every response word are 0 (Interface, Response word)"

# Clock-domain crossings
# The ring buffer and the response FIFO pass Gray-coded pointers through
# two-stage synchronizers, and their words are read once the synchronized
# pointer shows them. The sensor's over-temperature level is synchronized
# for its status bit and also drives the alarm port directly.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_buffer.read_gray", "u_ring.u_buffer.write_gray", "u_ring.u_responses.read_gray", "u_ring.u_responses.write_gray"]
reason = "Gray-coded pointers of the two-clock buffer and the response FIFO"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.first_stage"]
reason = "asynchronous ring reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first_stage"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.data_out", "u_reset.u_ring_sync.data_out"]
reason = "each domain's synchronized reset into the other domain's link-reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_responses.store"]
to = ["u_ring.output_word"]
reason = "response FIFO words, read on ring_clk once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.over_temp"]
to = ["u_ring.u_sensor_registers.u_over_temp_sync.first_stage"]
reason = "asynchronous over-temperature level into its status synchronizer"

[[crossing]]
scheme = "other"
from = ["u_sensor.over_temp"]
to = ["alarm"]
reason = "the asynchronous over-temperature level drives the alarm port directly, as the specification states"
