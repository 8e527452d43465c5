# Floorplan
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_verilog $level_dir/1_synth.v
link_design $level
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Swap flops for scan flops
# SDFH has no reset and only QN, like the DFFHQN that synthesis maps to. The
# scan input is tied to the flop's own output until the chains are stitched,
# so it adds no tie cells and no load on functional nets.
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

# Size the core from the cell area
# The cell area grows with taps, the clock tree and repair, so the utilization
# target is met on the routed design.
lassign [sum_areas] cell_area macro_area
set free_area [expr {$cell_area * $cell_growth / $utilization}]

# Round the width to a common multiple of the site and the M5 pitch
set grid 0.432
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {max(($free_area + $macro_area) / $core_height, $min_core_width)}]
set core_width [expr {ceil($core_width / $grid - 1e-6) * $grid}]
set die_width $core_width

# Where a level's outline is fixed, its core takes only the width that its
# macros and channels need, on the same grid and flush with the west edge, and
# the rest of the outline holds no rows.
if {[info exists outline_width]} {
  set core_width [expr {ceil($macro_core_width / $grid - 1e-6) * $grid}]
  if {$core_width > $outline_width + 1e-6} {
    error "core of $core_width um is wider than the outline of $outline_width um"
  }
  set die_width $outline_width
}
puts [format "SUMMARY %s floorplan core %.3f um wide" $level $core_width]

# Keep a row clear at the south and north edges
# The edge rails then keep their vias, which would stand outside the die.
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $core_margin $core_width [expr {$die_height - $core_margin}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

report_utilization floorplan

write_db $level_dir/2_1_floorplan.odb
