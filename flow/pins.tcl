# Pin placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/2_2_macros.odb

# Place every port on its edge
constrain_pins $pin_groups
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
puts "SUMMARY $level pins $placed placed"
write_db $level_dir/2_floorplan.odb
