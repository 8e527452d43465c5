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

# Block the edge rows under and over the slices
# Between the slices and the die's south and north edges lie rows about
# 1.3 um tall, whose rails are fed only at their ends. Repair buffers
# legalized there dropped 23% of the supply (run signoff-top-1). The rows
# under and over each slice stay empty and lose their taps, which serve no
# cell there. The vertical channel's part of those rows keeps its cells, as
# the channel's M5 straps feed it, and so do the rows themselves, whose rails
# carry the channel's grid to the M6 straps along the edges.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set edge_strips {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] < [$core yMin] + [ord::microns_to_dbu 5.0]} {
    lappend edge_strips [list [$box xMin] [$core yMin] [$box xMax] \
      [expr {(([$box yMin] + $row_height - 1) / $row_height) * $row_height}]]
  } elseif {[$box yMax] > [$core yMax] - [ord::microns_to_dbu 5.0]} {
    lappend edge_strips [list [$box xMin] [expr {([$box yMax] / $row_height) * $row_height}] \
      [$box xMax] [$core yMax]]
  } else {
    error "$name stands at neither the south nor the north edge"
  }
}
set edge_taps 0
foreach strip $edge_strips {
  lassign $strip x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr edge_taps
    }
  }
}
puts [format "SUMMARY %s place edge rows blocked under and over %d slices, %d taps removed" \
  $level [llength $edge_strips] $edge_taps]

# Give the vertical channel's part of each edge row a tap
# Those parts keep their cells, but the taps that served them stood under and
# over the slices and went with the edge rows' blockage: 14 cells there were
# up to 184 um from a tap (run signoff-top-2). Each edge row gets a tap in the
# middle of the vertical channel.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$flop_tag]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel_low [[[$block findInst u_slice0] getBBox] xMax]
set channel_high [[[$block findInst u_slice1] getBBox] xMin]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set channel_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_strip 0
  foreach strip $edge_strips {
    lassign $strip x0 y0 x1 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set in_strip 1
    }
  }
  if {!$in_strip || [$box xMin] > $channel_middle || [$box xMax] < $channel_middle} continue
  set tapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set tap_box [$inst getBBox]
    if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= $channel_low && [$tap_box xMax] <= $channel_high} {
      set tapped 1
    }
  }
  if {$tapped} continue
  set x [expr {[$box xMin] + (($channel_middle - [$box xMin]) / $site_width) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master edge_tap_$channel_taps]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr channel_taps
}
puts "SUMMARY $level place $channel_taps taps in the vertical channel's part of the edge rows"

# Buffer the ports
buffer_ports

# Place the interface enables in the west strip
# Left to the placer, the 1,024 enable flops spread along both channels up to
# the crossing, and their write and read wires then crossed the sensor's
# keep-out, where only M6 runs east and west. They are placed bit by bit, so
# that each bit's 32 flops, and the multiplexers that read them, stay
# together. Each row holds a few flops and leaves the rest to the
# multiplexers.
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set enable_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_enable\.g_group\\?\[(\d+)\\?\]\.word\\?\[(\d+)\\?\]} [$inst getName] -> group bit]} {
    lappend enable_flops [list $bit $group $inst]
  }
}
if {[llength $enable_flops] != 1024} {
  error "found [llength $enable_flops] interface enable flops, not 1024"
}
set enable_flops [lsort -integer -index 1 $enable_flops]
set enable_flops [lsort -integer -index 0 $enable_flops]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set first_row [expr {[ord::microns_to_dbu $enable_south] / $row_height}]
set slot_width [expr {([ord::microns_to_dbu $west_strip] - [ord::microns_to_dbu $enable_west]) / $enable_row_flops}]
set index 0
foreach entry $enable_flops {
  set inst [lindex $entry 2]
  set row [expr {$first_row + $index / $enable_row_flops}]
  set x [expr {[ord::microns_to_dbu $enable_west] + ($index % $enable_row_flops) * $slot_width}]
  set x [expr {$x / $site_width * $site_width}]
  set y [expr {$row * $row_height}]
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "SUMMARY %s place interface enables at y %.2f to %.2f um" $level $enable_south \
  [ord::dbu_to_microns [expr {($first_row + ($index - 1) / $enable_row_flops + 1) * $row_height}]]]

# Place the cells, then the pins against them, then the cells again
# The clock pin keeps its place. Timing-driven placement buffers nets too,
# so the cells are listed before it, for the move round the partitions below.
set old_names {}
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
}
global_placement -skip_io -density $place_density

# Hold the interface enable's read register by its multiplexer
# The placer put the register that takes the key's enable bit (key_enable)
# by its one load, the delay line's first stage in the horizontal channel,
# 230 um east of the multiplexer in the west strip that feeds it. The wire
# then sat between the multiplexer's ten gates and the register, and that
# path missed setup by 29.1 ps, the top's worst (run signoff-top-7). The
# register is held by the multiplexer's last gate through the timing-driven
# placement, which then buffers the long wire from the register to the delay
# line, a path with no logic. Taking out that placement's buffers afterwards
# stopped repair on a stale pin (ORD-2018).
set held_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_enable\.key_enable} [$inst getName]]} continue
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "no driver for [$inst getName]"
  }
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus FIRM
  lappend held_registers $inst
  puts "SUMMARY $level place [$inst getName] held by [$driver getName]"
}
if {[llength $held_registers] != 1} {
  error "found [llength $held_registers] interface enable read registers, not 1"
}

constrain_top_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_slack global_place

# Repair slew, load and setup
repair_design
repair_timing -setup -setup_margin 30
detailed_placement
# Repair buffers whose wires would cross a partition move round it
set moved [move_round_partitions $old_names]
if {$moved} {
  detailed_placement
}
puts "SUMMARY $level place $moved repair buffers moved round a partition"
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
