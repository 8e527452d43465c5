# Top settings

# Floorplan
# The die is sized from the partitions' outlines with the strips and channels
# below. The width is rounded up to the site and M5 grid, and the height to a
# row pair and the M4 pitch, which leaves about 1.5 um at the north and south
# edges.
set west_strip 20.0
set vertical_channel 12.0
set horizontal_channel 12.0
set confirm_channel 12.0
set south_channel 12.0
set east_strip 8.0
set edge_margin 1.5
set core_margin 0.27

# Macros
# The four copies of the slice are turned so that their pin corners meet at
# the crossing. The sensor stands in the horizontal channel at the crossing,
# on the 0.048 um grid of its pins.
set slice_places {
  u_slice0 north west R0
  u_slice1 north east MY
  u_slice2 south west MX
  u_slice3 south east R180
}
set partition_halo 1.0
set sram_halo 1.0
set sensor_master thermal_sensor
set sensor_grid 0.048
set sensor_keepout 3.0

# The register file stands at the north end of the west strip, turned so that
# its pins face the strip's logic.
set regfile_master fakeregfile_64x64
set regfile_orient MY

# Pins
# Pins are placed on M4 and M5. The clock pin stands alone on M7 at the
# middle of the south edge, where the trunk runs north over u_slice3.
set clock_port clk
set clock_pin_layer M7
set clock_pin_size {0.032 0.192}

# Power grid
# The partitions' M6 straps and the top's own M6 straps in the channels are
# joined by M7 straps over the whole die.
set m7_strap_width 0.544
set m7_strap_spacing 0.2
set m7_strap_pitch 10.8

# Placement
# The interface enables take 171 rows of six flops in the west strip, south
# of the horizontal channel and clear of the key ports' buffers.
# At a density of 0.55 the update engine did not fit west of the crossing and
# spilled into the vertical channel's arms, so that 338 nets crossed the
# sensor's west edge, against about 250 tracks there, and the global route
# left 43 regions over (run grt-pick-top). At 0.62 the engine stays west and
# 171 nets cross that edge (run place-d62-top).
set place_density 0.62
set enable_south 44.0
set enable_west 1.2
set enable_row_flops 6

# Clock tree
# Every flop and SRAM of the block must see clk at 490 to 590 ps at the slow
# corner, so the top's registers are delayed to the middle of that window and
# each partition's pin gets the clock its measured latency earlier.
set insertion_target 540

# The tree is built against placement estimates of its wires (below), and
# aims this much early for the routed wires. Once the estimate took its
# values from an extraction, the top's registers saw the clock on average
# 8 ps before the estimate once routed (573 ps estimated, runs
# enable-clock-top and clock-strip-top), so the tree aims 8 ps late.
set clock_route_allowance -8

# The registers round the confirm and in the east strip saw the clock 23 to
# 44 ps before the estimate once routed, beyond the open channels' allowance
# below, and the verdict tag registers stood 43.6 ps before the port
# registers' mean against 40 ps allowed (same runs, and the sign-off of
# clock-strip-top). The taps east of the confirm's west edge are balanced as
# if they were this much earlier.
set east_tap_allowance 30

# The partitions' branches, long buffered chains along the channels, reached
# the pins before the estimate once routed. Timed flat, where each pin also
# drives its partition's own clock wire, the confirm's came 7.5 and about
# 18 ps early and the slices' 7 and about 10 ps early (runs flat-key and
# flat-strip). Each pin is aimed that much late.
set branch_route_allowance {sav_confirm -13 sav_slice -8}

# The interface enables' gate copies saw the clock 13.3 and 16.6 ps later on
# average than estimated once routed (same runs), and are balanced as if they
# did.
set enable_gate_allowance 13

# A smaller buffer trims the trunk to its target. Ahead of the trunk buffer
# it adds about 22 ps.
set trim_delay_buffer BUFx2_ASAP7_75t_L
set trim_delay_step 20

# The tree's wires are estimated with these values in kilohm and fF a micron,
# horizontal and vertical, read from the extraction of the sixth pass's
# routed tree (run clock-rc-top), and the open channels' wires are taken as
# this many ps a micron faster.
set clock_wire_rc {-h_resistance 0.025 -h_capacitance 0.176 -v_resistance 0.0125 -v_capacitance 0.12}
set open_channel_speedup 0.09
set partition_masters {sav_slice sav_confirm}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set gate_delay_buffer BUFx4_ASAP7_75t_L
set tap_grid 25.0
set tap_size 20
# Clock gate taps drive fewer loads. The west strip's gate taps, 20 gate
# copies each, saw their loads 12 to 16 ps later on the routed extraction
# than on the estimate, and the interface enable flops behind them came last
# in the block (run enable-clock-top).
set gate_tap_size 10
set tap_buffer BUFx8_ASAP7_75t_L
# Each copy of a clock gate drives at most this many registers. ICGx2 copies
# with 16 each left 1,683 register clock pins over 60 ps of slew at SS on the
# routed layout of route-c4e-top (run slew-c4e-top), and 794 over at TT in
# signoff-top-1, where the limit holds; a copy now drives half as many with
# twice the strength.
set top_gate_cell ICGx4
set gate_loads 8
set trunk_buffer BUFx24_ASAP7_75t_L
set chain_spacing 100.0
set gate_delay_step 25
set cts_setup_margin 20
set cts_hold_margin 10
# The top's hold repairs take the core input ports this many ps early, since
# flat timing refers them to the block's mean arrival, not the top's own.
# With the partitions' pins aimed at the top's registers as built, the two
# means lie closer than the 18.6 ps at FF of run flat-move.
set port_hold_allowance 10

# Hold repair takes the two smallest delay cells alone. With every size free
# it put two or three HB4xp67 cells of about 114 ps at SS on address inputs
# that needed about 20 ps at FF, and those paths missed setup by up to
# 13.7 ps (run signoff-top-8).
set hold_buffers {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R}

# Repair splits every net of more than this many loads. After the routed
# repair of run strip-trial-top, 36 pins over the slew limit hung on one
# 64-load select net of the interface enables' multiplexer, driven by a
# single long-wire buffer in the west strip.
set top_max_fanout 32

# Routing
# The top's wires run along 12 um channels, and over the partitions only M7,
# which runs north and south, is free. A derating of 0.10 left 536 tiles
# overflowing on M2 and M4 after 30 passes, and none at all left 51.
set route_adjustment 0.0

# The global router takes M8 into its range at no capacity, so that it counts
# M7 over the partitions too. No route may use M8.
set route_guard_layer M8

# The clock keeps to M6 and M7. On M4 to M7 its wires took the channels'
# detours, and the registers' arrivals spread from 714 to 1,232 ps at global
# route, against 636 to 733 ps on M6 and M7.
set clock_layers M6-M7
set route_setup_margin 10
set route_hold_margin 5
# The top goes to detailed routing with its setup misses, so that the first
# pass has a routed database and GDS to sign off, however dirty.
set route_worst_slack -5000

# The routed repair unroutes the nets of every cell this far from a change.
# At 2 um, the sixth pass's repair of 14 cells stopped twice on the scan
# enable pin of an untouched flop 7 um from a new buffer, whose wires all
# stood (DRT-1231, run ecoroute-pick-top).
set eco_reach 10.0

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Reports
# Each entry names the start and end of a top path, by cells, pins or ports.
set reported_paths {
  {broadcast_to_slices {-from cells g_broadcast*} {-to pins u_slice*/slot_*}}
  {slices_to_collection {-through pins u_slice*/hit*} {-to cells u_pick.hits*}}
  {class_pick {-from cells u_pick.hits*} {-to cells u_pick.request*}}
  {pick_to_confirm {-from cells u_pick.*} {-to pins u_confirm/request_*}}
  {confirm_to_verdict {-through pins u_confirm/response_*} {-to cells u_output.*}}
  {confirm_to_answer {-through pins u_confirm/response_*} {-to cells u_answer.center*}}
  {answer_to_engine {-from cells u_answer.center*} {-to cells u_answer.answer*}}
  {key_ports {-from ports pkt_*}}
  {verdict_ports {-to ports verdict_*}}
}
