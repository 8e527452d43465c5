kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 0.5
macro_mw.thermal_sensor = 0.42

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "verdict_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 20

[[goal]]
figure = "bench_update_interval_cycles"
max = 64

# Outline fixed at RTL freeze: 466.128 x 205.200 um
[[goal]]
figure = "die_area_um2"
max = 95650
