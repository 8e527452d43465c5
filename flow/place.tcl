# Global placement and repair
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/3_pdn.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

# Route partitions up to M6, clocks from M4
# M1 serves only the cells' pins.
set_routing_layers -signal M2-M6 -clock M4-M6

# Buffer the ports
buffer_ports

# Place the cells, then the pins against them, then the cells again
global_placement -skip_io -density $place_density
constrain_pins $pin_groups
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_slack global_place

# Repair slew, load and setup
# The setup margin is kept for the clock tree's skew and for routed wires.
repair_design
repair_timing -setup -setup_margin 30
detailed_placement
optimize_mirroring
check_placement

# Report the placed design
estimate_parasitics -placement
check_constraints
report_slack place
report_flavours place
report_utilization place
foreach path $reported_paths {
  lassign $path name from to
  set srams [get_cells $from -filter "ref_name == $sram_master"]
  set registers [get_pins -of_objects [get_cells $to] -filter "direction == input"]
  set worst [lindex [find_timing_paths -from $srams -to $registers] 0]
  if {$worst eq ""} {
    error "no path for the $name report"
  }
  puts [format "SUMMARY %s place %s slack %.0f ps" $level $name [get_property $worst slack]]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_tns
write_db $level_dir/4_place.odb
