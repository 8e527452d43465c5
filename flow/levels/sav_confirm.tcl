# Confirm settings

# Floorplan
# The die height is 83 times 2.16 um, the common multiple of a row pair and
# the M4 pitch, and holds two SRAMs a column with the request channel between
# them.
set die_height 179.28
set core_margin 0.27
set utilization 0.53

# The cell area grows more than in a slice (14% from synthesis to placement),
# since the narrow channels cut the rows into many short segments, each with
# a tap at both ends, and the tree and hold repair come on top.
set cell_growth 1.22
set sram_halo 1.0

# Macros
# The SRAMs set the height, so the width follows the cell area through the
# compare channels, which are at most 12 um wide. The halves stand back to
# back, two halos apart, since a strip narrower than a tapped row holds no
# cells.
set sram_master fakeram_256x128
set max_channel 12.0
set min_channel 6.0
set half_gap [expr {2 * $sram_halo}]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set min_core_width [expr {4 * $sram_width + 2 * $min_channel + $half_gap}]

# The outline is fixed at RTL freeze, 94.176 um wide. Sized from the cell
# area, it counted every SRAM halo whole, though the halos at the core's west
# and east edges lie outside it, and left 1.37 um between the halves' halos
# that holds no cells, so the routed confirm stood at 49.6% (run
# make-signoff-4). The core therefore takes only the width of the four SRAM
# columns, the two channels at their limit and the halos between the halves,
# and the last 1.3 um of the outline at the east edge holds no rows.
set outline_width 94.176
set macro_core_width [expr {4 * $sram_width + 2 * $max_channel + $half_gap}]

# Pins
# Requests enter on the west edge in the channel between the SRAM rows, and
# responses leave on the east edge at the same height.
set pin_groups {
  {left gap {clk rst_n scan_* request_*}}
  {right gap response_*}
}

# Power grid
# Each compare channel must have two pairs of M5 straps over its rows. With
# the core 92.88 um wide, the VSS strap at the west end of half 1's channel
# fell on the halo, short of the rails, and the channel's VSS rails were fed
# from one strap (1.06% drop at clkload13, run make-signoff-5). An offset of
# 3.1 um puts both pairs of both channels over the rows.
set strap_offset 3.1

# Placement
set place_density 0.62

# Clock tree
set sram_clock_pin clk
set cts_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_delay_step 25
set cts_setup_margin 20
set cts_hold_margin 10
set hold_buffers {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Keep the tree buffers near their flops
# Nets of up to 200 sinks are not clustered but split as an H-tree, and the
# tree builder moved the branch points that fell on an SRAM along its edge to
# keep their branch lengths. Leaf buffers ended up to 81 um from their flops,
# and 16 clock pins reached 109.9 ps of slew at TT (run signoff-confirm-3).
# Its blockage handling is therefore off, so such buffers are legalized beside
# their sinks, and a flop still more than 30 um from its buffer gets a buffer
# of its own.
set cts_obstruction_aware 0
set cts_sink_reach 30

# Routing
# The channels carry the SRAMs' buses north and south, so the vertical layers
# M3 and M5 fill first. Derated like the others, they sent the router round
# 34 extra passes of detours that cost 200 ps of setup.
set route_adjustment 0.25
set route_layer_adjustments {M3 0.10 M5 0.10}
set route_setup_margin 10
set route_hold_margin 5
set route_worst_slack -20

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Reports
# Each path runs from a half's SRAMs to its compare register.
set reported_paths {
  {half0_compare u_half0.* u_half0.u_compare.compare_equal*}
  {half1_compare u_half1.* u_half1.u_compare.compare_equal*}
}
