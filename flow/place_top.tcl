# Top global placement and repair
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/3_pdn.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

# Route the top up to M7
# Over a partition only M7 is free, and it runs north and south, so wires
# that run east and west stay in the channels.
set_routing_layers -signal M2-M7 -clock M4-M7

# Buffer the ports
buffer_ports

# Place the cells, then the pins against them, then the cells again
# The clock pin keeps its place.
global_placement -skip_io -density $place_density
constrain_top_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_slack global_place

# Repair slew, load and setup
repair_design
repair_timing -setup -setup_margin 30
detailed_placement
optimize_mirroring
check_placement

# Report the placed design against the partitions' models
estimate_parasitics -placement
check_top_constraints
report_slack place
report_flavours place
report_utilization place
foreach report $reported_paths {
  set name [lindex $report 0]
  set arguments {}
  foreach option [lrange $report 1 end] {
    lassign $option flag kind pattern
    lappend arguments $flag [get_$kind $pattern]
  }
  set worst [lindex [find_timing_paths {*}$arguments] 0]
  if {$worst eq ""} {
    error "no path for the $name report"
  }
  puts [format "SUMMARY %s place %s slack %.0f ps, %s to %s" $level $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_tns
write_db $level_dir/4_place.odb

# Write the netlist and placement parasitics for flat timing
write_verilog $level_dir/4_place.v
estimate_parasitics -placement -spef_file $level_dir/4_place.spef
