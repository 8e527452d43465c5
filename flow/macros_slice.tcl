# Slice macro placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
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
if {[dict size $banks] != 12} {
  error "expected 12 banks, found [dict size $banks]"
}
set sram_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]

# Place three mirrored pairs from the west edge
# Each pair's pin edges face its channel, and the backs of neighbouring pairs
# are two halos apart. The logic strip lies east of the last pair.
set column_x {}
set column_orient {MY R0 MY R0 MY R0}
set x 0.0
for {set pair 0} {$pair < 3} {incr pair} {
  if {$pair > 0} {
    set x [snap_to_site [expr {$x + $sram_width + 2 * $sram_halo}] up]
  }
  lappend column_x $x
  set x [snap_to_site [expr {$x + $sram_width + $pin_channel}] down]
  lappend column_x $x
}

# Put the rows flush with the core's south and north edges
# Each SRAM stands on the M4 track grid, so its pins lie on tracks.
set row_y [dict create \
  south [expr {ceil($core_bottom / $track - 1e-6) * $track}] \
  north [expr {floor(($core_top - $sram_height) / $track + 1e-6) * $track}]]

# Assign banks to places
# Classes 0 to 2 stand round the channels of pairs 0 to 2. The crossing class
# has the spare south place of each pair, nearest the crossing corner.
set places {}
for {set class 0} {$class < 3} {incr class} {
  set west [expr {2 * $class}]
  lappend places [expr {3 * $class}] $west north
  lappend places [expr {3 * $class + 1}] [expr {$west + 1}] north
  lappend places [expr {3 * $class + 2}] $west south
  lappend places [expr {3 * $crossing_class + $class}] [expr {$west + 1}] south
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

# Block the crossing corner
# The blockage is rounded out to whole sites and rows, so that no cell, tap or
# end cap can touch the sensor's keep-out.
lassign $crossing_block block_width block_height
set site [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set block_x [expr {[$core xMin] + (([$core xMax] - [ord::microns_to_dbu $block_width] - [$core xMin]) / $site) * $site}]
set block_y [expr {[$core yMin] + (([ord::microns_to_dbu $block_height] - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
odb::dbBlockage_create $block $block_x [$die yMin] [$die xMax] $block_y

# Shorten the rows under it
# tapcell cuts rows only round macros, so it would put end caps inside the
# blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $block_y || [$box xMax] <= $block_x} continue
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL \
    [expr {($block_x - $origin_x) / $spacing}] $spacing
}

# Insert well taps
# Rows are cut a halo away from the SRAMs, and the taps double as end caps, so
# every row segment in a channel has a tap at both ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$flop_tag -endcap_master TAPCELL_ASAP7_75t_$flop_tag \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 4.0

puts [format "SUMMARY %s macros columns at x %s" $level [join [lmap x $column_x {format %.3f $x}] " "]]
write_db $level_dir/2_2_macros.odb
