# Top floorplan
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_verilog $level_dir/1_synth.v
link_design $level
read_constraints
check_top_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Swap flops for scan flops
# As in the partitions, SDFH replaces DFFHQN with its scan input tied to its
# own output until the chains are stitched.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $level"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive tag]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block ${name}_qn]
    }
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$plain} {
  error "$plain flops have no scan twin"
}
puts "Scan flops: $swapped"

# Size the die from the partitions
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size sav_slice] slice_width slice_height
lassign [master_size sav_confirm] confirm_width confirm_height
set die_width [expr {$west_strip + 2 * $slice_width + $vertical_channel + $confirm_channel + $confirm_width + $east_strip}]
set die_height [expr {max(2 * $slice_height + $horizontal_channel, $south_channel + $confirm_height) + 2 * $edge_margin}]

# Round the width to the site and M5 grid and the height to the row pair and M4 grid
set die_width [expr {ceil($die_width / 0.432 - 1e-6) * 0.432}]
set die_height [expr {ceil($die_height / 2.16 - 1e-6) * 2.16}]

# Keep a row clear at the south and north edges
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $core_margin $die_width [expr {$die_height - $core_margin}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "SUMMARY %s floorplan die %.3f x %.3f um, aspect %.2f, slice %.3f x %.3f, confirm %.3f x %.3f" \
  $level $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $confirm_width $confirm_height]
write_db $level_dir/2_1_floorplan.odb
