# Routed repair: slew, load and hold on the extracted wires
# The repairs before detailed routing see the global route or the placement's
# estimate. The top's routed wires detour round the crossing, which left
# 1,329 pins over the slew limit and hold misses at the fast corner that
# neither estimate showed (run signoff-top-2). This stage reads the routed
# layout with the flavour swaps made, times it on the extracted wires, and
# repairs what misses with buffers and new sizes. Only the changed nets are
# routed again. A level with nothing to repair passes through unchanged.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl
source $::env(FLOW_DIR)/route_again.tcl

read_db $level_dir/5_route.odb
source $platform/setRC.tcl
set_dont_use $dont_use

# Route on the layers and adjustments of the global route stage
# The top's global route takes its guard layer into the range at no capacity,
# so that M7 counts over the partitions.
if {$level eq "sav_top"} {
  set_routing_layers -signal M2-$route_guard_layer -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  set_global_routing_layer_adjustment $route_guard_layer 1.0
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  if {[info exists route_layer_adjustments]} {
    dict for {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 5
}
# Reach of the unrouting round each changed cell (below)
if {![info exists eco_reach]} {
  set eco_reach 2.0
}
# Setup is repaired here in the partitions, whose misses are a few ps, with
# 20 ps in hand: the confirm's routed repair met a 0 ps target and read 0 ps
# after the reroute (run eco-confirm-probe), and with 10 ps in hand it reached
# +9.5 ps and again read 0 ps (run ecoroute-confirm-1). The top's setup misses
# stand on the floorplan, and repair would not end.
if {![info exists eco_setup_repair]} {
  set eco_setup_repair [expr {$level ne "sav_top"}]
}

# Make the flavour swaps
set block [ord::get_db_block]
set swaps [open $level_dir/eco_swaps.tcl]
foreach line [split [string trim [read $swaps]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $swaps

# Read the extracted wires over the placement's estimate
# The swaps keep every wire, so the extraction of the routed layout stands.
# New nets that repair makes are estimated from the placement.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_route.spef
}
set ::clock_tree_built 1
read_constraints

# Count what misses
proc violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]]
}
lassign [violations] slew cap setup hold_fast hold_slow
puts [format "SUMMARY %s routed before repair: %d slew and %d capacitance violations, setup %.0f ps, hold fast %.0f ps slow %.0f ps" \
  $level $slew $cap $setup $hold_fast $hold_slow]

set hold_target [expr {min($hold_fast, $hold_slow)}]
if {!$slew && !$cap && $hold_target >= 0 && (!$eco_setup_repair || $setup >= 0)} {
  puts "SUMMARY $level routed repair: nothing to repair"
  write_db $level_dir/5_eco.odb
  exit
}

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

# Repair
# The func constraints hold scan_en at 0, so repair would take its net for a
# constant and leave its pins' slew. The case analysis is lifted for the
# slew and load repair.
global_route -start_incremental -congestion_iterations 5
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 10
read_constraints
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_buffers
if {$eco_setup_repair && $setup < 0} {
  repair_timing -setup -setup_margin 20 -skip_last_gasp
}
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

# Move new buffers whose wires would cross a partition
# Repair places its buffers along straight lines, so at the top some stood
# on both sides of the confirm, in the east strip and the confirm's channel,
# joined by nets that have to run round it, since only M7, which runs north
# and south, is free over a partition. The incremental global route sent four
# such nets straight over the confirm, where the detailed route left them on
# M6 against the confirm's supply straps: 52 shorts at sign-off (run
# signoff-top-6). Such a buffer now stands halfway along the way round the
# partition, in the channel at its nearer end.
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
if {[info exists partition_masters]} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set die [$block getDieArea]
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
  puts "SUMMARY $level routed repair: $moved_across new buffers moved round a partition"
  if {$moved_across} {
    legalize_changes
  }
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
# The detailed router stopped with a pin without an access point (DRT-1231)
# on an untouched flop near a moved cell, whose wires still stood, when only
# the changed nets were unrouted (run eco-confirm-probe), and again when the
# cells within 0.3 um were unrouted too (run ecoroute-confirm-1). With the
# cells within 2 um it routed clean. A second detailed route in the same
# session after such a stop ended with 132 violations that 64 passes did not
# clear (run ecoroute-confirm-1), so the stage routes once and fails on a stop.
# The top once kept the clock wires of the cells within reach, because
# rerouted without the clock's own guides they made 2,995 of its 3,768 clock
# pins more than 5 ps later after a repair of 211 cells (run route-late-top).
# On the sixth pass's layout that repair stopped on an untouched flop's scan
# enable pin without an access point (DRT-1231), with 14 cells changed (run
# ecoroute-pick-top). Which standing wire blocked the pin was not found; the
# top's earlier repairs, which unrouted the clock nets too, never stopped so,
# and every level unroutes them again.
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
puts "SUMMARY $level routed repair: [llength $changed] cells added, moved or resized, $near cells within $eco_reach um, $destroyed nets unrouted"

# Route the changed nets
set congestion $level_dir/eco_congestion.rpt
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
detailed_route -output_drc $level_dir/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 0 {*}$passes
set violations [drt::detailed_route_num_drvs]
puts "SUMMARY $level routed repair: detail_route drc $violations violations"
if {$level ne "sav_top" && $violations} {
  error "the routed repair left $violations route violations"
}

# Write the repaired layout, then time it
# Extraction drops the router's patches from the session's database, so it
# comes after the database is written.
report_cells repaired
write_db $level_dir/5_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_eco.spef
}
lassign [violations] slew cap setup hold_fast hold_slow
puts [format "SUMMARY %s routed after repair: %d slew and %d capacitance violations, setup %.0f ps, hold fast %.0f ps slow %.0f ps" \
  $level $slew $cap $setup $hold_fast $hold_slow]
