# Flavour swaps on the routed design
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/5_route.odb
source $platform/setRC.tcl
set_dont_use $dont_use

# Extract the routed wires and read them at both corners
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_route.spef
}
set ::clock_tree_built 1
read_constraints
report_corners routed

# Repair setup by flavour swaps alone
# A swap keeps the cell's footprint and pins, so every wire stays valid. The
# swaps are written out and made in the final stage, because extraction
# drops the router's patches from this session's database.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Swapping a master on a database read with routing crashes the router's
# callback, so incremental routing is opened first and never closed.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -skip_size_down
set swaps [open $level_dir/eco_swaps.tcl w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "repair added $name"
  }
  set master [$inst getMaster]
  if {[$master getName] eq [dict get $masters $name]} continue
  if {[$master getWidth] != [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]} {
    error "repair changed the footprint of $name"
  }
  puts $swaps [list $name [$master getName]]
  incr count
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "repair removed cells"
}
puts "SUMMARY $level eco $count flavour swaps"
report_corners eco
report_flavours eco
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
