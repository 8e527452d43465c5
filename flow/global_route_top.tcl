# Top global route and repair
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
# The router's 50 overflow passes reroute round the channels: the top's
# registers then saw the clock about 170 ps late and setup read -3,495 ps.
# With five passes on the same placement the clock kept its tree's 510 to
# 583 ps and setup read -163 ps, but 8,833 regions were left over (runs
# grt-edge-top and grt-it5-top), which the detailed route refuses. The
# channels lack the capacity that the short routes need.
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

# Repair slew and hold on routed wires
# The top's setup misses at this stage, about 2 ns on paths that detour round
# the channels, are left for the floorplan to cure. Setup repair spent more
# than 15 minutes on its first pass without a gain, so only slew, load and
# hold are repaired here.
# Repair reroutes each changed net at once, and with any overflow left every
# such reroute ran the router's 50 overflow passes over the whole grid: repair
# stayed on its first iteration for over 20 minutes. The reroutes during
# repair make one pass, and the reroutes after it five.
grt::set_congestion_iterations 1
estimate_parasitics -global_routing
# The func constraints hold scan_en at 0, so repair would take its net for a
# constant: east-strip scan-enable pins reached 0.90 ns of slew on routed
# wires (run signoff-top-1). The case analysis is lifted for this repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
read_constraints
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_buffers
# Buffers that repair puts on wires over a partition must move to a channel,
# which can be further than the default reach.
global_route -start_incremental -congestion_iterations 5
detailed_placement -max_displacement {2000 400}
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion -congestion_iterations 5
check_placement

# Route again in full where the reroute left overflow
if {[count_overflow $congestion]} {
  file delete -force $congestion
  global_route -allow_congestion -congestion_report_file $congestion
}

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
