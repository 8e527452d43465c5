# Fill and final views
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

# The routed repair stage has made the flavour swaps
# The top starts from its second routed repair, which FINISH_INPUT names.
set finish_input 5_eco.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set finish_input $::env(FINISH_INPUT)
}
read_db $level_dir/$finish_input

report_cells final
report_flavours final
report_utilization final

# Fill every row and tie the fill to the supplies
# The filler beside a cell must carry that cell's implant, so each filler is
# taken in every flavour.
set fillers {}
foreach cell $fill_cells {
  foreach tag {L R SL} {
    lappend fillers [regsub {_(L|R|SL)$} $cell _$tag]
  }
}
filler_placement $fillers
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# Extract the routed wires and read them at both corners
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/6_final.spef
}

# Time the extracted layout
set ::clock_tree_built 1
read_constraints
check_constraints
report_arrivals final
report_corners final
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
