# Confirm macro placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]

# Find each SRAM by its half and index
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_half(\d)\..*g_ram\[(\d+)\]\.} $name -> half index]} {
    error "no half and index in $name"
  }
  dict set rams [expr {4 * $half + $index}] $inst
}
if {[dict size $rams] != 8} {
  error "expected 8 SRAMs, found [dict size $rams]"
}
set sram_height [ord::dbu_to_microns [[[dict get $rams 0] getMaster] getHeight]]

# Place four columns, a mirrored pair for each half
# Half 0 stands flush with the west edge and half 1 with the east edge, each
# pair round its own compare channel. The channels take the width that the
# cell area calls for, up to their limit, and any rest goes between the halves.
set core_width [expr {$core_right - [ord::dbu_to_microns [$core xMin]]}]
set pin_channel [expr {min($max_channel, ($core_width - 4 * $sram_width - $half_gap) / 2)}]
set column_orient {MY R0 MY R0}
set column_0 0.0
set column_1 [snap_to_site [expr {$column_0 + $sram_width + $pin_channel}] down]
set column_3 [snap_to_site [expr {$core_right - $sram_width}] down]
set column_2 [snap_to_site [expr {$column_3 - $pin_channel - $sram_width}] up]
set column_x [list $column_0 $column_1 $column_2 $column_3]

# Put the rows flush with the core's south and north edges
# Each SRAM stands on the M4 track grid, so its pins lie on tracks.
set row_y [dict create \
  south [expr {ceil($core_bottom / $track - 1e-6) * $track}] \
  north [expr {floor(($core_top - $sram_height) / $track + 1e-6) * $track}]]

# Assign SRAMs to places
set places {
  0 0 south
  1 0 north
  2 1 south
  3 1 north
  4 2 south
  5 2 north
  6 3 south
  7 3 north
}
foreach {ram column row} $places {
  set inst [dict get $rams $ram]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [dict get $row_y $row]] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
}

# Keep cells a halo away from every SRAM
foreach inst [dict values $rams] {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
check_macros

# Insert well taps
# Rows are cut a halo away from the SRAMs, and the taps double as end caps, so
# every row segment in a channel has a tap at both ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$flop_tag -endcap_master TAPCELL_ASAP7_75t_$flop_tag \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 4.0

set channel [expr {$column_1 - $column_0 - $sram_width}]
set strip [expr {$column_2 - $column_1 - $sram_width}]
puts [format "SUMMARY %s macros columns at x %s, channels %.2f um, halves %.2f um apart" \
  $level [join [lmap x $column_x {format %.3f $x}] " "] $channel $strip]
write_db $level_dir/2_2_macros.odb
