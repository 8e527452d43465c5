# Slice macro placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]

# Find each bank's SRAM by its class and bank index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_class\[(\d+)\]\..*g_bank\[(\d+)\]\.} $name -> class bank]} {
    error "no class and bank index in $name"
  }
  dict set banks [expr {3 * $class + $bank}] $inst
}
if {[dict size $banks] != 9} {
  error "expected 9 banks, found [dict size $banks]"
}
set sram_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]

# Place five columns from the west edge
# Columns 0 and 1, and 2 and 3, are mirrored pairs whose pin edges face a
# channel. Column 4 stands alone with its pins toward the logic strip. Backs
# of neighbouring columns are two halos apart.
set column_x {}
set column_orient {MY R0 MY R0 MY}
set x 0.0
lappend column_x $x
set x [snap_to_site [expr {$x + $sram_width + $pin_channel}] down]
lappend column_x $x
set x [snap_to_site [expr {$x + $sram_width + 2 * $sram_halo}] up]
lappend column_x $x
set x [snap_to_site [expr {$x + $sram_width + $pin_channel}] down]
lappend column_x $x
set x [snap_to_site [expr {$x + $sram_width + 2 * $sram_halo}] up]
lappend column_x $x

# Put the rows flush with the core's south and north edges
# Each SRAM stands on the M4 track grid, so its pins lie on tracks.
set row_y [dict create \
  south [expr {ceil($core_bottom / $track - 1e-6) * $track}] \
  north [expr {floor(($core_top - $sram_height) / $track + 1e-6) * $track}]]

# Assign banks to places
# Classes 0 and 1 stand round the channels of the two pairs. Class 2 has
# column 4 and the spare south place of the second pair, so its three-way hit
# crosses columns 3 and 4.
set places {
  0 0 north
  1 1 north
  2 1 south
  3 2 north
  4 3 north
  5 2 south
  6 4 north
  7 4 south
  8 3 south
}
foreach {bank column row} $places {
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [dict get $row_y $row]] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
}

# Keep cells a halo away from every SRAM
foreach inst [dict values $banks] {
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

puts [format "SUMMARY %s macros columns at x %s" $level [join [lmap x $column_x {format %.3f $x}] " "]]
write_db $level_dir/2_2_macros.odb
