# Clock tree and repair
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

read_db $level_dir/4_scan.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5
# The platform's clock estimate is M2-like, about 2.7 times M5's resistance.
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock net
# The tree builder would put them on a macro tree of their own, which misses
# the flops by over 100 ps, so each SRAM gets a buffer of its own on the
# register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clocks $iterm
  set clock_net [$iterm getNet]
  $iterm disconnect
}

# Build the tree
# Clusters are kept to 30 um and 12 sinks, because wider leaves reached 68 ps
# of routed slew at the clock pins against the 60 ps limit at TT.
set cts_options {}
if {[info exists cts_obstruction_aware] && !$cts_obstruction_aware} {
  lappend cts_options -no_obstruction_aware
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_max_diameter 30 -sink_clustering_size 12 -repair_clock_nets {*}$cts_options

# Bring far sinks within reach of a buffer
# The distances are measured on the legalized tree, since a buffer that the
# tree builder put on an SRAM moves off it only here.
if {[info exists cts_sink_reach]} {
  detailed_placement
  tighten_leaves $cts_sink_reach
}

# Give each SRAM a leaf of its own
# Its buffer hangs on the net that drives the nearest free leaf buffer, so
# the SRAM has as many buffers as a flop. The buffer stands beside that leaf
# buffer and drives the long wire to the SRAM alone, so the shared net keeps
# its slew.
hang_srams $sram_clocks $clock_net

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Balance the gated branches
# The tree builder hangs the clock gates on a short branch of their own, and
# their registers saw the clock up to 100 ps before the free ones. Each gate
# gets a chain of buffers ahead of its clock pin until its registers' mean
# arrival is within half a buffer of the free registers' mean. One round is
# enough, since a second one overshot by up to 20 ps after legalization.
set ::clock_tree_built 1
read_constraints
set delay_master [[ord::get_db] findMaster $gate_delay_buffer]
set delay_count 0
balance_gates clk
puts "SUMMARY $level cts gate balance $delay_count delay buffers"

# Balance the SRAMs against the free registers
# An SRAM's leaf can sit one level off the registers' depth. One that is
# late moves its buffer up a level of the tree, and one that is early gets
# delay buffers ahead of its own.
set moved [balance_srams clk]
puts "SUMMARY $level cts SRAM balance $moved moved up, $delay_count delay buffers in all"

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
report_arrivals cts
report_corners cts
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
# The SRAMs' inputs need 50 ps of hold, which plain buffers give only in
# chains of four or five, so the kit's hold buffers are freed for this repair.
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_buffers
detailed_placement
optimize_mirroring
check_placement

# Report the repaired design
estimate_parasitics -placement
check_constraints
report_arrivals repaired
report_corners repaired
report_cells repaired
report_flavours repaired
report_utilization repaired
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
write_db $level_dir/4_cts.odb
