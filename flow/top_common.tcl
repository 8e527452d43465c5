# Top views and pin spans

# Read the partitions' abstracts and the sensor's views
# Sessions with corners read each corner's models, the others the slow one.
foreach partition {sav_slice sav_confirm} {
  read_lef build/$partition/$partition.lef
}
read_lef views/thermal_sensor.lef
if {[info exists corner_tags]} {
  foreach {corner tag} $corner_tags {
    set suffix [string tolower $tag]
    foreach partition {sav_slice sav_confirm} {
      read_liberty -corner $corner build/$partition/${partition}_$suffix.lib
    }
    read_liberty -corner $corner views/thermal_sensor_$suffix.lib
  }
} else {
  foreach partition {sav_slice sav_confirm} {
    read_liberty build/$partition/${partition}_ss.lib
  }
  read_liberty views/thermal_sensor_ss.lib
}

# Restrict each group of ports to its span of an edge
# The spans follow the placed partitions: ring ports over the west strip,
# alarm at the vertical channel, reset and scan where the vertical channel
# meets the south edge. The key ports keep below the register file.
proc constrain_top_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    dict set boxes [$inst getName] [$inst getBBox]
  }
  set west_end [[dict get $boxes u_slice0] xMin]
  set channel_west [[dict get $boxes u_slice0] xMax]
  set channel_east [[dict get $boxes u_slice1] xMin]
  set key_top [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::regfile_master} {
      set key_top [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 2.0]}]
    }
  }
  set groups [list \
    [list left [list 0 $key_top] pkt_*] \
    [list right [list 0 [$die yMax]] verdict_*] \
    [list top [list 0 $west_end] ring_*] \
    [list top [list $channel_west $channel_east] alarm] \
    [list bottom [list $channel_west $channel_east] {rst_n scan_*}]]
  foreach group $groups {
    lassign $group edge span patterns
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge \
      [ord::dbu_to_microns [lindex $span 0]] [ord::dbu_to_microns [lindex $span 1]]]
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops
# Two kinds of endpoint have no timing arc to reach them yet and are listed
# but let pass: top scan outputs driven by a partition's scan output, which the
# RTL ties low until the chains are stitched, and the loads of the sensor's
# asynchronous over_temp, which its Liberty gives no arc.
proc check_top_constraints {} {
  set waived {}
  foreach port [get_ports scan_out*] {
    set net [get_nets [get_full_name $port]]
    while {[llength $net]} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set net {}
      if {[string match {u_slice*/scan_out*} [get_full_name $driver]] ||
          [string match {u_confirm/scan_out*} [get_full_name $driver]]} {
        lappend waived [get_full_name $port]
      } elseif {[llength $driver] == 1 && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
    }
  }
  set nets [get_nets -of_objects [get_pins u_sensor/over_temp]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend waived [get_full_name $load]
      }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set left {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} continue
    if {[string match "  *" $line] && $name in $waived} {
      puts "Waived endpoint without an arc: $name"
      continue
    }
    lappend left $line
  }
  if {[llength $left]} {
    puts [join $left "\n"]
    error "check_setup is not clean"
  }
}

# Check the top's constraints in the shared stage scripts
proc check_constraints {} {
  check_top_constraints
}

# Move repair buffers whose wires would cross a partition
# Repair places its buffers along straight lines between driver and loads,
# and legalization puts those that fall on a partition at its edge. Only M7,
# which runs north and south, is free over a partition, so a net between
# buffers on its west and east sides runs round it. On the sixth and seventh
# passes the verdict ports' drivers stood in the confirm's channel, 105 um
# from their pins on the east edge, and verdict_code[0] spent 405 ps in that
# wire at the seventh pass's global route (runs signoff-top-6, grt-rc-top).
# Each buffer that is not in the given dict, and whose input net has its
# driver on the far side of a partition, or whose output net has loads on
# the far side, moves to the middle of the way round the partition's nearer
# end, in the channel there. The routed repair applies the same rule to its
# own buffers. The caller legalizes. The count of moved buffers is returned.
proc partition_crossed {points boxes} {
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
proc way_round_middle {box boxes die ax ay bx by} {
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
  # A channel under 5 um, like the edge rows, is not taken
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
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y [$iterm isOutputSignal]]
  }
  # A port drives its net if it is an input, and loads it if an output
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {[$bterm getIoType] eq "INPUT"}]]
  }
  return $points
}
proc move_round_partitions {old_names} {
  global partition_masters
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set die [$block getDieArea]
  set moved 0
  foreach round {1 2 3} {
    set moves 0
    foreach inst [$block getInsts] {
      if {[dict exists $old_names [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      if {[$inst getPlacementStatus] ni {PLACED}} continue
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} continue
      if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} continue
      lassign [[$inst findITerm A] getAvgXY] found px py
      set target {}
      # The driver across a partition from this buffer
      set points [pin_points $input]
      set box [partition_crossed $points $boxes]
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
        set points [pin_points $output]
        set box [partition_crossed $points $boxes]
        if {$box eq ""} continue
        lassign $box x0 y0 x1 y1
        if {$py <= $y0 || $py >= $y1 || ($px >= $x0 && $px <= $x1)} continue
        set far_east [expr {$px < $x0}]
        set count 0
        set sum_x 0
        set sum_y 0
        foreach point $points {
          lassign $point x y output_pin
          if {$output_pin || $y <= $y0 || $y >= $y1} continue
          if {($far_east && $x > $x1) || (!$far_east && $x < $x0)} {
            incr count
            incr sum_x $x
            incr sum_y $y
          }
        }
        if {!$count} continue
        set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
      lassign $target tx ty
      set middle [way_round_middle $box $boxes $die $tx $ty $px $py]
      if {$middle eq ""} continue
      lassign $middle nx ny
      $inst setLocation $nx $ny
      puts [format "%s moved from %.1f %.1f to %.1f %.1f, round a partition" [$inst getName] \
        [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny]]
      incr moves
      incr moved
    }
    if {!$moves} break
  }
  return $moved
}

# Keep M7 off the partitions' east and west edges
# Over a partition only M7 is free, and the detailed route ran M7 wires along
# a slice's edge on the tracks 48 nm inside it. Each such wire came down to
# M6 in the channel through a via whose M6 enclosure and wire end lay over
# the slice's edge, against the slice's M6 supply strap (net5942 at
# u_slice0's east edge and partition_reset_n at u_slice3's west edge, run
# signoff-top-7). A via on an M7 track needs its track 59 nm or more outside
# the edge (27 nm of enclosure and 32 nm of M6 spacing). An obstruction from
# 75 nm inside each edge still let the router run net5867 on M7 176 nm
# inside u_slice0 and come down to M6 there (run signoff-top-8), so the
# obstruction now reaches 1.5 um inside, about 23 of the roughly 2,500 M7
# tracks over a slice, which routed with no violation (run strip-trial-top).
# The north and south edges keep their tracks, since M7 runs across them.
proc block_partition_edges {} {
  global partition_masters
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set inside [ord::microns_to_dbu 1.5]
  set outside [ord::microns_to_dbu 0.075]
  set strips 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $outside}] [$box yMin] \
      [expr {[$box xMin] + $inside}] [$box yMax]
    odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $inside}] [$box yMin] \
      [expr {[$box xMax] + $outside}] [$box yMax]
    incr strips 2
  }
  return $strips
}

# Time the core input ports' hold with an allowance
# The core inputs' minimum delay of 0 refers to the register nearest the mean
# arrival of the level's own registers. Timed flat, the block's mean takes in
# the partitions' registers too and lies earlier, so the same ports missed
# hold by up to 12.7 ps at FF while the top's own sign-off passed them by
# 0.6 ps (scan_in[12] to the drop counter's scan input, runs flat-move and
# signoff-top-7). Every stage of the top reads the constraints through this
# procedure, so that its hold repairs and reports take those ports' minimum
# delay the level's allowance below 0, against the same reference register.
# The constraints file itself is unchanged.
proc widen_port_hold {allowance} {
  set ports [get_ports pkt_*]
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend ports [get_ports "scan_in\[$chain\]"]
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$allowance}] $ports
  puts "Hold allowance: [llength $ports] core input ports timed $allowance ps early for hold"
}
if {[info procs read_level_constraints] eq ""} {
  rename read_constraints read_level_constraints
  proc read_constraints {} {
    global port_hold_allowance top_max_fanout
    read_level_constraints
    if {[info exists port_hold_allowance]} {
      widen_port_hold $port_hold_allowance
    }
    if {[info exists top_max_fanout]} {
      set_max_fanout $top_max_fanout [current_design]
    }
  }
}

# Route again past pins without an access point
source $::env(FLOW_DIR)/route_again.tcl
