# Slice settings

# Floorplan
# The die height is 44 times 2.16 um, the common multiple of a row pair and
# the M4 pitch. Two SRAM rows need 42 rows' worth, and the extra height lets
# the slice narrow until the four slices, the confirm and the channels give a
# die near 2.2:1.
set die_height 95.04
set core_margin 0.27
set utilization 0.54
set cell_growth 1.16
set sram_halo 1.0

# Macros
# Six columns form three mirrored pairs, each round a channel of at most
# 12 um, and a logic strip along the pin edge holds the rest.
set sram_master fakeram_256x64
set pin_channel 12.0
set min_logic_strip 12.0
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set min_core_width [expr {6 * $sram_width + 3 * $pin_channel + 5 * $sram_halo + $min_logic_strip}]

# Class 3 takes the spare south place of every pair, so its three-way hit
# collects from all three channels.
set crossing_class 3

# Keep the crossing corner free
# The 14 x 10 um sensor stands in the 12 um horizontal channel at the
# crossing, 1 um into each slice column and 1 um clear of each slice row. Its
# 3 um keep-out therefore reaches 4 um into the slice from the pin edge and
# 2 um from the south edge, and no cell, tap or end cap may stand there.
set crossing_block {4.0 2.0}

# Pins
# The pins face the vertical channel, near the crossing, so that the four
# mirrored copies present them at one spot.
set pin_groups {
  {right {1.0 31.0} *}
}

# Power grid
set strap_offset 0.3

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

# Routing
set route_adjustment 0.25
set route_setup_margin 10
set route_hold_margin 5
set route_worst_slack -20

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Reports
# Each path runs from a class's SRAMs to its hit register. The far bank of
# class 3 stands in the westmost pair, so its path crosses four SRAM columns.
set reported_paths {
  {class0_hit g_class?0?* hit?0?*}
  {class1_hit g_class?1?* hit?1?*}
  {class2_hit g_class?2?* hit?2?*}
  {class3_hit g_class?3?* hit?3?*}
  {class3_far_bank_hit g_class?3?*g_bank?0?* hit?3?*}
}
