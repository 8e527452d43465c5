# Top pin placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/2_2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]

# Fix the clock pin at the middle of the south edge
# It stands on an M7 track, so that the trunk can run straight north.
set layer [[ord::get_db_tech] findLayer $clock_pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set middle [expr {$origin + round(([$die xCenter] - $origin) / double($step)) * $step}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -pin_size $clock_pin_size \
  -location [list [ord::dbu_to_microns $middle] [expr {[lindex $clock_pin_size 1] / 2}]] -force_to_die_boundary

# Place every other port on its edge
constrain_top_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
puts "SUMMARY $level pins $placed placed, $clock_port at x [ord::dbu_to_microns $middle] um"
write_db $level_dir/2_floorplan.odb
