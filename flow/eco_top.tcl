# The top's second routed repair: hold behind the partitions, setup, and long detours
# The routed repair (flow/eco_route.tcl) repairs slew, load and hold on the
# extracted wires of the first detailed route. Three kinds of misses stayed
# after it on the closing layout of make-signoff-3 (runs signoff-top-10 and
# flat-timing in that run):
# - hold at FF at the top's registers behind the slices' outputs, which flat
#   timing sees and the partitions' views hide;
# - setup at SS on the interface enables' clock gating checks;
# - slew at a load that its net reaches only round a partition.
# This stage reads the repaired layout with its extraction, repairs those on
# the top's own timing with the allowances of the level's settings, and
# routes again the nets that changed. Its procedures that legalize, move
# buffers round a partition and unroute repeat those of the routed repair,
# which the partitions run unchanged.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

# Settings of this stage
# They stand here rather than in the level's settings, which every stage of
# the top reads, so that the stage reruns alone when they change.
# Hold at the top's registers behind a partition's outputs is taken this many
# ps early. The partitions' fast views give each output one clock-to-output
# arc, drawn from the latest arrival, and their clock pin as a lumped load.
# On the closing layout of make-signoff-3 the top read +11.4 ps at FF from
# u_slice0/hit[3] to u_pick.hits[3] where flat timing read -6.5 ps: 11.7 ps
# of that in the view's arc, 6.5 ps in the clock's arrival at the pin (run
# hold-view-probe).
set crossing_hold_allowance 20
# Setup is repaired with 20 ps in hand. On the same layout, ten clock gating
# checks of the interface enables missed by up to 6.5 ps at SS behind the
# core reset's placement buffers; a second routed repair with setup repair
# took them to +13 ps on its own extraction and +5.9 ps flat, and routed
# clean (run eco-trial-top).
set eco_top_setup_margin 20
# Hold is repaired with the routed repair's 5 ps in hand.
set eco_top_hold_margin 5
# Slew is repaired with this share of the limit in hand, in percent.
set eco_top_slew_margin 20
# A net whose loads lie across a partition from its driver runs round the
# partition, a way that the repair's estimate does not see. Where such a
# load comes within this share of its slew limit on the routed extraction,
# the loads across the partition get a buffer of their own halfway round.
# One scan enable, driven from the confirm's west channel to a register of
# the east strip, had 325.8 ps against 320 ps in signoff-top-10.
set far_load_slew_share 0.9
set far_load_buffer BUFx8_ASAP7_75t_R

read_db $level_dir/5_eco.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-$route_guard_layer -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $route_guard_layer 1.0
foreach name {eco_reach} {
  if {![info exists $name]} {
    error "the level's settings have no $name"
  }
}
set block [ord::get_db_block]

# Read the extraction that the routed repair wrote of this layout
# Extracting here would drop the router's patches from the database that
# this stage writes. New nets are estimated from the placement.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_eco.spef
}
set ::clock_tree_built 1
read_constraints

# Take hold early at the registers behind the partitions' outputs
# A clock uncertainty set on a register's clock pin replaces the clock's own
# for that register's checks; one set on its data pin is ignored (run
# hold-view-probe). So each such register's clock pin gets the constraints'
# hold uncertainty plus the allowance.
set sdc [open constraints/$level.func.sdc]
set text [read $sdc]
close $sdc
if {![regexp {set_clock_uncertainty -hold (\S+) \[all_clocks\]} $text -> hold_uncertainty]} {
  error "cannot find the hold uncertainty in constraints/$level.func.sdc"
}
set partition_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partition_masters} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "output"} {
      lappend partition_outputs $pin
    }
  }
}
set paths [find_timing_paths -through $partition_outputs -path_delay min \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
# The clock pins are kept as timing objects: the database's names escape
# their brackets, and such names found 7 of the 42 pins (run ecotop-top-1).
# The endpoints are kept apart from the paths, which the next search frees.
set crossing_registers {}
set crossing_clock_pins {}
set crossing_endpoints {}
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} continue
  lappend crossing_endpoints $pin
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $crossing_registers [$inst getName]]} continue
  set clock_pin {}
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate lib_pin_name] eq "CLK"} {
      set clock_pin $candidate
    }
  }
  if {$clock_pin eq ""} {
    error "register [$inst getName] behind a partition has no CLK pin"
  }
  dict set crossing_registers [$inst getName] 1
  lappend crossing_clock_pins $clock_pin
}
if {![llength $crossing_clock_pins]} {
  error "found no register behind a partition's outputs"
}
proc take_crossing_hold_early {} {
  global crossing_clock_pins hold_uncertainty crossing_hold_allowance
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_hold_allowance}] $crossing_clock_pins
}
# Check that the allowance reaches the checks: the worst hold slack at FF
# behind the partitions must fall by the allowance.
proc crossing_hold_slack {} {
  global crossing_endpoints
  set worst 1e9
  foreach pin $crossing_endpoints {
    set found [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {[llength $found]} {
      set worst [expr {min($worst, [get_property [lindex $found 0] slack])}]
    }
  }
  return $worst
}
set slack_before [crossing_hold_slack]
take_crossing_hold_early
set slack_after [crossing_hold_slack]
if {abs($slack_before - $slack_after - $crossing_hold_allowance) > 0.5} {
  error [format "the allowance moved the worst hold slack behind the partitions from %.1f to %.1f ps" $slack_before $slack_after]
}
puts [format "SUMMARY %s second routed repair: worst hold behind the partitions at FF %.1f ps, %.1f ps with the allowance" \
  $level $slack_before $slack_after]
puts "SUMMARY $level second routed repair: [llength $partition_outputs] partition outputs reach [llength $crossing_clock_pins] registers, whose hold is taken $crossing_hold_allowance ps early"

# Count what misses
proc violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]]
}
lassign [violations] slew cap setup hold_fast hold_slow
puts [format "SUMMARY %s second routed repair before: %d slew and %d capacitance violations, setup %.0f ps, hold fast %.0f ps slow %.0f ps, with the allowance" \
  $level $slew $cap $setup $hold_fast $hold_slow]

# Keep the cells and connections as they are
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [connections $net]
}

# Repair slew and load, then hold, then setup
# Slew is repaired with 20% in hand, since the nets that this stage routes
# again can come out longer: after the second run's reroute, a net round the
# confirm's north-east corner reached 323.1 ps against 320 ps at a load that
# was not over before (run ecotop-top-2). As in the routed repair, the case
# analysis on the scan enable is lifted for it.
global_route -start_incremental -congestion_iterations 5
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin $eco_top_slew_margin
read_constraints
take_crossing_hold_early
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $eco_top_hold_margin
set_dont_use $hold_buffers
repair_timing -setup -setup_margin $eco_top_setup_margin -skip_last_gasp

# Find a partition with pins of the net west and east of it
proc crossed_box {points boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set west 0
    set east 0
    foreach point $points {
      lassign $point x y
      if {$y <= $y0 || $y >= $y1} continue
      if {$x < $x0} {
        incr west
      } elseif {$x > $x1} {
        incr east
      }
    }
    if {$west && $east} {
      return $box
    }
  }
  return {}
}
# Find the middle of the way round a partition from one point to another
# The way runs along the channel south or north of the partition, whichever
# is shorter; a channel under 5 um, like the edge rows, is not taken.
proc round_middle {box boxes die ax ay bx by} {
  lassign $box x0 y0 x1 y1
  set low [$die yMin]
  set high [$die yMax]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox1 <= $x0 || $ox0 >= $x1} continue
    if {$oy1 <= $y0 && $oy1 > $low} {
      set low $oy1
    }
    if {$oy0 >= $y1 && $oy0 < $high} {
      set high $oy0
    }
  }
  set least [ord::microns_to_dbu 5.0]
  set ways {}
  if {$y0 - $low >= $least} {
    lappend ways [list [expr {($ay - $y0) + ($by - $y0)}] [expr {($low + $y0) / 2}]]
  }
  if {$high - $y1 >= $least} {
    lappend ways [list [expr {($y1 - $ay) + ($y1 - $by)}] [expr {($y1 + $high) / 2}]]
  }
  if {![llength $ways]} {
    return {}
  }
  set ry [lindex [lsort -integer -index 0 $ways] 0 1]
  set legs [list [expr {abs($ry - $ay)}] [expr {abs($bx - $ax)}] [expr {abs($by - $ry)}]]
  set half [expr {([lindex $legs 0] + [lindex $legs 1] + [lindex $legs 2]) / 2}]
  if {$half <= [lindex $legs 0]} {
    return [list $ax [expr {$ay + ($ry > $ay ? $half : -$half)}]]
  } elseif {$half <= [lindex $legs 0] + [lindex $legs 1]} {
    return [list [expr {$ax + ($bx > $ax ? 1 : -1) * ($half - [lindex $legs 0])}] $ry]
  }
  return [list $bx [expr {$ry + ($by > $ry ? 1 : -1) * ($half - [lindex $legs 0] - [lindex $legs 1])}]]
}
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y [$iterm isOutputSignal] $iterm]
  }
  return $points
}
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]

# Give the loads across a partition their own buffer halfway round
# Only a net whose driver and some loads lie on the two sides of a partition
# is taken, and only where one of those loads comes within the share of its
# slew limit on the routed extraction.
set slew_limit [sta::max_slew_check_limit]
if {$slew_limit <= 0} {
  error "cannot read the slew limit"
}
set far_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set points [net_points $net]
  if {[llength $points] < 2} continue
  set box [crossed_box $points $boxes]
  if {$box eq ""} continue
  lassign $box x0 y0 x1 y1
  set driver {}
  foreach point $points {
    if {[lindex $point 2]} {
      set driver $point
    }
  }
  if {$driver eq ""} continue
  lassign $driver dx dy
  if {$dy <= $y0 || $dy >= $y1 || ($dx >= $x0 && $dx <= $x1)} continue
  set far {}
  set worst 0.0
  foreach point $points {
    lassign $point x y output_pin iterm
    if {$output_pin || $y <= $y0 || $y >= $y1} continue
    if {($dx < $x0 && $x > $x1) || ($dx > $x1 && $x < $x0)} {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend far $point
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
  }
  if {![llength $far] || $worst < $far_load_slew_share * $slew_limit} continue
  set sum_x 0
  set sum_y 0
  set load_pins {}
  foreach point $far {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
    set iterm [lindex $point 3]
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set middle [round_middle $box $boxes $die [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}] $dx $dy]
  if {$middle eq ""} {
    error "no way round a partition for net [$net getName]"
  }
  lassign $middle mx my
  set name far_load_[incr far_buffers]
  insert_buffer -buffer_cell $far_load_buffer -net [get_nets [$net getName]] -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]] -buffer_name $name -net_name ${name}_net
  puts [format "%s: %d loads of %s across a partition, up to %.1f ps of slew, get a buffer at %.1f %.1f" $name \
    [llength $far] [$net getName] $worst [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]]
}
puts "SUMMARY $level second routed repair: $far_buffers buffers for loads across a partition"

# Legalize the new and resized cells alone
# Every other cell is held in place, so that its wires and its neighbours'
# pin access stand.
proc legalize_changes {} {
  global before_insts level
  set block [ord::get_db_block]
  set held_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before_insts $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
  if {$level eq "sav_top"} {
    detailed_placement -max_displacement {2000 400}
  } else {
    detailed_placement -max_displacement {200 40}
  }
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_changes

# Move the repair's new buffers whose wires would cross a partition
# As in the routed repair, such a buffer goes halfway along the way round the
# partition, in the channel at its nearer end.
set moved_across 0
foreach round {1 2 3} {
  set moves 0
  foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [[$inst findITerm A] getAvgXY] found px py
    set target {}
    # The driver across a partition from this buffer
    set points [net_points [[$inst findITerm A] getNet]]
    set box [crossed_box $points $boxes]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      foreach point $points {
        lassign $point x y output_pin
        if {!$output_pin || $y <= $y0 || $y >= $y1 || $py <= $y0 || $py >= $y1} continue
        if {($x < $x0 && $px > $x1) || ($x > $x1 && $px < $x0)} {
          set target [list $x $y]
        }
      }
    }
    # Or its loads across a partition, by their mean place
    if {$target eq ""} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set points [net_points $output]
      set box [crossed_box $points $boxes]
      if {$box eq ""} continue
      lassign $box x0 y0 x1 y1
      if {$py <= $y0 || $py >= $y1 || ($px >= $x0 && $px <= $x1)} continue
      set side [expr {$px < $x0 ? "east" : "west"}]
      set far {}
      foreach point $points {
        lassign $point x y output_pin
        if {$output_pin || $y <= $y0 || $y >= $y1} continue
        if {($side eq "east" && $x > $x1) || ($side eq "west" && $x < $x0)} {
          lappend far $point
        }
      }
      if {![llength $far]} continue
      set sum_x 0
      set sum_y 0
      foreach point $far {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set target [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    }
    lassign $target tx ty
    set middle [round_middle $box $boxes $die $tx $ty $px $py]
    if {$middle eq ""} continue
    lassign $middle nx ny
    $inst setLocation $nx $ny
    puts [format "%s moved from %.1f %.1f to %.1f %.1f, round a partition" [$inst getName] \
      [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny]]
    incr moves
    incr moved_across
  }
  if {!$moves} break
}
puts "SUMMARY $level second routed repair: $moved_across new buffers moved round a partition"
if {$moved_across} {
  legalize_changes
}

# Take the wires off every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq \
    [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} continue
  lappend changed $inst
}
set dirty {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [connections $net]} {
    dict set dirty $name $net
  }
}
# Unroute the nets of the changed cells and of every cell within reach of one
proc unroute_around {cells reach} {
  global dirty
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set bin [ord::microns_to_dbu 5.0]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set near {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
        if {![dict exists $bins $i,$j]} continue
        foreach inst [dict get $bins $i,$j] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
          dict set near [$inst getName] $inst
        }
      }
    }
  }
  dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set dirty [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [dict size $near] $destroyed]
}
lassign [unroute_around $changed $eco_reach] near destroyed
puts "SUMMARY $level second routed repair: [llength $changed] cells added, moved or resized, $near cells within $eco_reach um, $destroyed nets unrouted"

# Route the changed nets
set congestion $level_dir/eco_top_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion -congestion_iterations 5
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set passes {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  set passes [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $level_dir/5_eco_top_drc.rpt -verbose 1 -drc_report_iter_step 0 {*}$passes
set violations [drt::detailed_route_num_drvs]
puts "SUMMARY $level second routed repair: detail_route drc $violations violations"

# Write the repaired layout, then time it
# Extraction drops the router's patches from the session's database, so it
# comes after the database is written.
report_cells repaired
write_db $level_dir/5_eco_top.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_eco_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_eco_top.spef
}
lassign [violations] slew cap setup hold_fast hold_slow
puts [format "SUMMARY %s second routed repair after: %d slew and %d capacitance violations, setup %.0f ps, hold fast %.0f ps slow %.0f ps, with the allowance" \
  $level $slew $cap $setup $hold_fast $hold_slow]
