# Slice settings

# Floorplan
# The die height is 42 times 2.16 um, the common multiple of a row pair and
# the M4 pitch, and leaves room for two slice rows and the channel between
# them.
set die_height 90.72
set core_margin 0.27
set utilization 0.54
set cell_growth 1.10
set sram_halo 1.0

# Macros
set sram_master fakeram_256x64
set pin_channel 12.0

# Keep a logic strip beside the five SRAM columns
set min_logic_strip 12.0
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set min_core_width [expr {5 * $sram_width + 2 * $pin_channel + 5 * $sram_halo + $min_logic_strip}]

# Pins
# The pins face the vertical channel, near the crossing, so that the four
# mirrored copies present them at one spot.
set pin_groups {
  {right {1.0 31.0} *}
}

# Placement
set place_density 0.62

# Reports
# Each path runs from a class's SRAMs to its hit register. Class 2 has the
# SRAMs of column 4 and one of column 3, so its hit path from that bank
# crosses two SRAM columns.
set reported_paths {
  {class0_hit g_class?0?* hit?0?*}
  {class1_hit g_class?1?* hit?1?*}
  {class2_hit g_class?2?* hit?2?*}
  {class2_far_bank_hit g_class?2?*g_bank?2?* hit?2?*}
}
