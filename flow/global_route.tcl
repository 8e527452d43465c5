# Global route and repair
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/4_cts.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {[info exists route_layer_adjustments]} {
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Read the constraints against the placed tree
# The router takes its clock nets from the timer, which puts them on M4 to M6.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Route and count the overflowing tiles
# Congestion is allowed here so that its tiles are written out and counted,
# and the detailed route stage refuses a design with any.
set congestion $level_dir/congestion.rpt
file delete -force $congestion
pin_access
global_route -allow_congestion -congestion_report_file $congestion -verbose
proc count_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type:} $text]
  if {!$count && [string trim $text] ne ""} {
    error "cannot read the congestion report $file"
  }
  return $count
}
puts "SUMMARY $level global_route overflow [count_overflow $congestion] regions"

# Time the routed estimate
estimate_parasitics -global_routing
report_arrivals global_route
report_corners global_route

# Repair slew, setup and hold on routed wires, in two rounds
# Slew is repaired with 20% to spare, because a net of 56 loads that met the
# limit here reached 376 ps after extraction.
# Legalizing moves cells whose nets are then routed again, and the second
# round repairs what that reroute changed.
foreach round {1 2} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $route_hold_margin
  set_dont_use $hold_buffers
  global_route -start_incremental
  detailed_placement
  file delete -force $congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
}
check_placement

# Report the routed estimate
estimate_parasitics -global_routing
check_constraints
puts "SUMMARY $level repaired overflow [count_overflow $congestion] regions"
report_arrivals repaired
report_corners repaired
report_cells repaired
report_flavours repaired
report_utilization repaired
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
write_db $level_dir/5_1_grt.odb
