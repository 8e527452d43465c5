# Top clock trees and repair
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

read_db $level_dir/4_scan.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# Estimate the clock wires as the routed tree's extraction has them
# The tree's horizontal wires run on M6 in the channels among the data wires,
# and its vertical ones on M7, mostly over the partitions. Against the
# extraction of the sixth pass's routed tree (run clock-rc-top), an estimate
# on M6 alone put its taps 1 to 44 ps after their extracted arrivals, with
# the west arm's taps the most accurate and the middle ones 30 to 37 ps late,
# which set the skew of the top's registers. The level's horizontal and
# vertical values put all but the east strip's taps 7 to 16 ps late.
set_wire_rc -clock {*}$clock_wire_rc

# Remove the buffers that scan stitching left without a load
# Placement repair buffered some flops' outputs where they fed the next
# flop's scan input. Stitching by location took those scan inputs off the
# buffers and left three buffers in the interface enables driving nets with
# no load, which the sign-off extraction leaves out (run flat-pick).
set block [ord::get_db_block]
set unloaded 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  if {$loads} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr unloaded
}
puts "SUMMARY $level cts $unloaded buffers without a load removed"

# Find the mean place of a list of {iterm x y}
proc centroid {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Find the centre line of a channel or strip from the placed blocks
proc channel_centre {name} {
  global boxes
  set block [ord::get_db_block]
  set um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  switch $name {
    horizontal {return [expr {([[dict get $boxes u_slice2] yMax] + [[dict get $boxes u_slice0] yMin]) / 2 * $um}]}
    vertical {return [expr {([[dict get $boxes u_slice2] xMax] + [[dict get $boxes u_slice3] xMin]) / 2 * $um}]}
    west {return [expr {[[dict get $boxes u_slice2] xMin] / 2 * $um}]}
    confirm {return [expr {([[dict get $boxes u_slice3] xMax] + [[dict get $boxes u_confirm] xMin]) / 2 * $um}]}
    south {return [expr {[[dict get $boxes u_confirm] yMin] / 2 * $um}]}
    north {return [expr {([[dict get $boxes u_confirm] yMax] + [$die yMax]) / 2 * $um}]}
    east {return [expr {([[dict get $boxes u_confirm] xMax] + [$die xMax]) / 2 * $um}]}
  }
}

# Find the path along the channels from the root to a point
# The root stands in the horizontal channel. Points east of the confirm are
# reached through the confirm's channel and the south or north channel.
proc channel_path {x0 y0 x y} {
  global boxes centres
  set west_end [[dict get $boxes u_slice2] xMin]
  set vertical_west [[dict get $boxes u_slice2] xMax]
  set vertical_east [[dict get $boxes u_slice3] xMin]
  set confirm_west [[dict get $boxes u_slice3] xMax]
  set confirm_box [dict get $boxes u_confirm]
  foreach name {vertical west confirm south north east} {
    set $name [dict get $centres $name]
  }
  if {$x < $west_end} {
    return [list $x0 $y0 $west $y0 $west $y $x $y]
  } elseif {$x >= $vertical_west && $x < $vertical_east} {
    return [list $x0 $y0 $vertical $y0 $vertical $y $x $y]
  } elseif {$x < $confirm_west} {
    return [list $x0 $y0 $x $y0 $x $y]
  } elseif {$x < [$confirm_box xMin]} {
    return [list $x0 $y0 $confirm $y0 $confirm $y $x $y]
  } elseif {$y >= [$confirm_box yMax]} {
    return [list $x0 $y0 $confirm $y0 $confirm $north $x $north $x $y]
  } elseif {$x < [$confirm_box xMax]} {
    return [list $x0 $y0 $confirm $y0 $confirm $south $x $south $x $y]
  }
  return [list $x0 $y0 $confirm $y0 $confirm $south $east $south $east $y $x $y]
}

# Find how far the way from the root to a point runs in the open channels
# These are the south and north channels beyond the confirm's channel and the
# east strip, where few data wires run beside the tree's. Their extracted
# wires were 0.09 ps a micron faster than the estimate (run clock-rc-top),
# which is allowed for where taps and branches are balanced.
proc open_run {x y} {
  global root_x root_y centres
  set confirm [dict get $centres confirm]
  set points [channel_path $root_x $root_y $x $y]
  set run 0
  foreach {xa ya} [lrange $points 0 end-2] {xb yb} [lrange $points 2 end] {
    if {$xa < $confirm || $xb < $confirm || ($xa == $confirm && $xb == $confirm)} continue
    incr run [expr {abs($xb - $xa) + abs($yb - $ya)}]
  }
  return [ord::dbu_to_microns $run]
}

# Lay a chain of buffers from a net along the channels to a point
# Spine buffers stand every chain spacing along the path from the root, so
# chains that run along the same channel share them up to where they part.
# Each spine buffer drives only the next one and a branch buffer, and the
# branch buffer drives the taps that leave the spine there. The net to which
# the point connects is returned. Points short of the first spine buffer
# leave from a branch buffer at the start.
proc lay_chain {from_net x0 y0 x y} {
  global trunk_buffer delay_count chain_spacing laid
  set points [channel_path $x0 $y0 $x $y]
  set spacing [ord::microns_to_dbu $chain_spacing]
  set net $from_net
  set key ""
  set walked 0
  set next $spacing
  foreach {xa ya} [lrange $points 0 end-2] {xb yb} [lrange $points 2 end] {
    set segment [expr {abs($xb - $xa) + abs($yb - $ya)}]
    while {$next < $walked + $segment} {
      set fraction [expr {double($next - $walked) / $segment}]
      set px [expr {int($xa + ($xb - $xa) * $fraction)}]
      set py [expr {int($ya + ($yb - $ya) * $fraction)}]
      set key "[$from_net getName] $px $py"
      if {![dict exists $laid $key]} {
        dict set laid $key [list [add_buffer $net $trunk_buffer clkbuf_spine_$delay_count $px $py] "" $px $py]
        incr delay_count
      }
      set net [lindex [dict get $laid $key] 0]
      incr next $spacing
    }
    incr walked $segment
  }
  if {$key eq ""} {
    set key "[$from_net getName] $x0 $y0"
    if {![dict exists $laid $key]} {
      dict set laid $key [list $from_net "" $x0 $y0]
    }
  }
  lassign [dict get $laid $key] spine branch px py
  if {$branch eq ""} {
    set branch [add_buffer $spine $trunk_buffer clkbuf_branch_$delay_count $px $py]
    dict set laid $key [list $spine $branch $px $py]
    incr delay_count
  }
  return $branch
}

# Drive a new net from a net through a placed buffer
proc add_buffer {net master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set next [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $next
}

# Remove every buffer below a net and hang its loads on the net
proc remove_buffers {net} {
  set removed 0
  while 1 {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
        break
      }
    }
    if {$buffer eq ""} {
      return $removed
    }
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr removed
  }
}

# Report the slow-corner clock arrival at a pin
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Group the top's register arrivals by clock gate, as routed
# The interface enables' gate copies saw the clock 13 to 17 ps later on the
# routed extraction than on the estimate, while the other registers saw it
# 4 to 44 ps earlier (runs enable-clock-top and clock-strip-top). Their
# estimates are taken that much later wherever the tree is balanced.
proc top_gate_arrivals {} {
  global enable_gate_allowance
  set groups {}
  dict for {name values} [gate_arrivals clk] {
    if {[string match u_enable.* $name]} {
      set values [lmap value $values {expr {$value + $enable_gate_allowance}}]
    }
    dict set groups $name $values
  }
  return $groups
}

# Put one trim buffer ahead of an input pin
proc insert_trim {iterm} {
  global delay_master trim_master
  set step_master $delay_master
  set delay_master $trim_master
  insert_delay $iterm 1
  set delay_master $step_master
}

set delay_master [[ord::get_db] findMaster $gate_delay_buffer]
set trim_master [[ord::get_db] findMaster $trim_delay_buffer]
set delay_count 0
set laid {}
set tree_target [expr {$insertion_target - $clock_route_allowance}]

# Find the partitions' outlines and the channels' centre lines
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set boxes [$inst getName] [$inst getBBox]
  }
}
set centres {}
foreach name {vertical west confirm south north east} {
  dict set centres $name [ord::microns_to_dbu [channel_centre $name]]
}


# Build the ring clock's tree
# The builder serves ring_clk alone. The core clock gets the trunk below.
set block [ord::get_db_block]
clock_tree_synthesis -clk_nets ring_clk -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 12 -repair_clock_nets
detailed_placement -max_displacement {2000 400}

# Bring the ring clock's far flops within reach of a buffer
# The builder hung the core reset's synchronizer into the ring domain, which
# stands in the horizontal channel about 170 um from the rest of that domain,
# straight on a branch net, and its clock pin saw 179 ps of slew at TT (run
# signoff-top-2). Each ring flop more than 30 um from its clock driver gets a
# buffer of the driver's kind beside it, on the driver's net. It is one buffer
# deeper than its neighbours, which the ring clock's 4 ns period allows.
# So does every ring flop on a net that also drives the tree's buffers: the
# response write synchronizer's first stage hung on the net between the root
# and the leaf buffers, which repair later split with a long-wire buffer, and
# its clock pin saw 106 ps of slew at TT (run signoff-top-6).
set ring_reach [ord::microns_to_dbu 30]
set ring_added 0
# The ring clock's nets are found by walking its tree from the port through
# its buffers: repair's long-wire buffer that drove the synchronizer's net
# (net4285) had no ring_clk in its name, and a test by name passed it over.
set ring_nets {}
set pending [list [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ring_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
    set next [[output_of [$iterm getInst]] getNet]
    if {$next ne "NULL"} {
      lappend pending $next
    }
  }
}
foreach net $ring_nets {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [[output_of $driver] getAvgXY] found driver_x driver_y
  set branching 0
  foreach iterm [$net getITerms] {
    # A net branches if it drives the tree's buffers; the builder's dummy
    # loads (clkload*) do not count.
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
      set branching 1
    }
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {$branching || abs($x - $driver_x) + abs($y - $driver_y) > $ring_reach} {
      lappend far $iterm
    }
  }
  foreach group [group_pins $far [expr {2 * $ring_reach}]] {
    lassign $group x y members
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_ring_reach_$ring_added]
    set leaf [odb::dbNet_create $block clknet_ring_reach_$ring_added]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf
    }
    place_at $buffer $x $y
    puts [format "%s: %d far ring flops on %s" [$buffer getName] [llength $members] [$net getName]]
    incr ring_added
  }
}
if {$ring_added} {
  detailed_placement -max_displacement {2000 400}
}
puts "SUMMARY $level cts ring clock $ring_added buffers for far flops"

# Take the placement's repair buffers off clk and the gated clocks
# Placement buffered the long clock nets like any other, and the trunk and
# the split gates below replace them.
set clock_net [[$block findBTerm $clock_port] getNet]
set removed [remove_buffers $clock_net]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr removed [remove_buffers [[$inst findITerm GCLK] getNet]]
  }
}
puts "SUMMARY $level cts $removed placement buffers taken off the clock nets"

# Take the partitions off clk
# Each gets a branch of its own below, timed to its measured latency.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partition_masters} continue
  set iterm [$inst findITerm clk]
  lappend partition_clocks $iterm
  $iterm disconnect
}
if {[llength $partition_clocks] != 5} {
  error "found [llength $partition_clocks] partition clock pins"
}

# Split each clock gate by region
# The top's registers stand along the channels, and one gate's registers
# spread over 100 um in both directions, so that a gate and its own tree
# spent up to 400 ps. Each gate is copied once for every square of the grid
# that holds some of its registers, and again where a square holds more than
# a copy can drive at the registers' pace. Each copy stands among its
# registers.
set grid [ord::microns_to_dbu $tap_grid]
set clone_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^ICGx\d+_(ASAP7_75t_\w+)$} [$master getName] -> suffix]} continue
  set master [[ord::get_db] findMaster ${top_gate_cell}_$suffix]
  $inst swapMaster $master
  set gated_net [[$inst findITerm GCLK] getNet]
  set buckets {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend buckets "[expr {$x / $grid}] [expr {$y / $grid}]" [list $iterm $x $y]
  }
  set groups {}
  dict for {key loads} $buckets {
    set loads [lsort -integer -index 1 $loads]
    set parts [expr {([llength $loads] + $gate_loads - 1) / $gate_loads}]
    set size [expr {([llength $loads] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      lappend groups [lrange $loads $first [expr {$first + $size - 1}]]
    }
  }
  set first 1
  foreach loads $groups {
    lassign [centroid $loads] x y
    if {$first} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block $master "[$inst getName]_split_$clone_count"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_split_$clone_count"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}
puts "SUMMARY $level cts $clone_count clock gate copies"

# Place the root in the horizontal channel
# As the plan has it, the port's wire runs north on M7 over the south-east
# slice to a root in the horizontal channel at the pin's x, so the root's
# delay counts that run. While the global router kept M7 off the partitions,
# a port buffer at the south end of the vertical channel drove the clock
# there instead, and the port's wire ran along the south edge, where the
# router's overflow passes sent it round the confirm: 429 um of wire, and the
# top's registers saw the clock at 682 to 750 ps (run grt-port-top). The
# global route now counts M7 over the partitions.
set sensor_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sensor_master} {
    set sensor_box [$inst getBBox]
  }
}
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
if {$root_x < [$sensor_box xMax] + [ord::microns_to_dbu $sensor_keepout]} {
  error "the clock pin's x lies within the sensor's keep-out"
}
set root_y [ord::microns_to_dbu [channel_centre horizontal]]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set root_net [add_buffer $clock_net $cts_root_buffer clkbuf_top_root $root_x $root_y]
set trunk_net [add_buffer $root_net $trunk_buffer clkbuf_top_trunk $root_x $root_y]
foreach iterm $sinks {
  $iterm disconnect
}

# Put a tap among every group of nearby sinks
# Registers and clock gates get taps of their own, so that the gated
# registers can be balanced against the free ones.
set buckets {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
  dict lappend buckets "$kind [expr {$x / $grid}] [expr {$y / $grid}]" [list $iterm $x $y]
}
set taps {}
set tap_count 0
dict for {key loads} $buckets {
  set kind [lindex $key 0]
  for {set first 0} {$first < [llength $loads]} {incr first $tap_size} {
    set group [lrange [lsort -integer -index 1 $loads] $first [expr {$first + $tap_size - 1}]]
    lassign [centroid $group] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] clkbuf_tap_$tap_count]
    set net [odb::dbNet_create $block clknet_tap_$tap_count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lay_chain $trunk_net $root_x $root_y $x $y]
    lappend taps [list $buffer $kind]
    incr tap_count
  }
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
puts "SUMMARY $level cts [llength $sinks] sinks on $tap_count taps, $delay_count trunk buffers"

# Bring every tap to the latest one
set arrivals {}
set east_side [[dict get $boxes u_confirm] xMin]
foreach tap $taps {
  lassign [[lindex $tap 0] getLocation] x y
  set allowance [expr {$x > $east_side ? $east_tap_allowance : 0}]
  lappend arrivals [expr {[pin_arrival [[lindex $tap 0] getName]/A] - $open_channel_speedup * [open_run $x $y] - $allowance}]
}
set latest [tcl::mathfunc::max {*}$arrivals]
foreach tap $taps arrival $arrivals {
  set count [expr {int(round(($latest - $arrival) / $gate_delay_step))}]
  if {$count > 0} {
    insert_delay [[lindex $tap 0] findITerm A] $count
  }
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
puts [format "SUMMARY %s cts taps %.0f to %.0f ps before balancing, %d trunk buffers" $level \
  [tcl::mathfunc::min {*}$arrivals] $latest $delay_count]

# Delay the free registers' taps to the gated registers
set groups [top_gate_arrivals]
set gated {}
dict for {name values} $groups {
  if {$name ne "free"} {
    lappend gated {*}$values
  }
}
set count [expr {int(round(([mean $gated] - [mean [dict get $groups free]]) / $gate_delay_step))}]
if {$count > 0} {
  foreach tap $taps {
    if {[lindex $tap 1] eq "register"} {
      insert_delay [[lindex $tap 0] findITerm A] $count
    }
  }
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
puts [format "SUMMARY %s cts gated mean %.0f ps, free mean %.0f ps, %d buffers on each register tap" $level \
  [mean $gated] [mean [dict get $groups free]] [expr {max($count, 0)}]]

# Delay each early clock gate to the free registers
# A copy with few registers switches faster than one with many.
set groups [top_gate_arrivals]
set target [mean [dict get $groups free]]
dict for {name values} $groups {
  if {$name eq "free"} continue
  set count [expr {int(round(($target - [mean $values]) / $gate_delay_step))}]
  if {$count > 0} {
    insert_delay [[$block findInst $name] findITerm CLK] $count
  }
}
detailed_placement
estimate_parasitics -placement

# Branch to each partition's clock pin
# A partition's own tree takes its measured latency from the pin, so the pin
# gets the clock ahead of the top's registers by the middle of that
# latency's range. The branches are laid along the channels before the trunk
# is delayed, since their wires load the root: laid afterwards, they made the
# top's registers 15 ps later than the trunk had centred them, and the
# partitions, aimed at the earlier centre, saw the clock that much early
# (run enable-clock-top).
set partition_middles {}
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set file [open build/[[$inst getMaster] getName]/latency_ss.txt]
  set arrivals [string trim [read $file]]
  close $file
  if {![regexp {^mean [\d.]+ min ([\d.]+) max ([\d.]+)$} $arrivals -> low high]} {
    error "cannot read the partition latency '$arrivals'"
  }
  dict set partition_middles [$inst getName] [expr {($low + $high) / 2}]
  dict set partition_masters_of [$inst getName] [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found x y
  $iterm connect [lay_chain $root_net $root_x $root_y $x $y]
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# Delay the trunk to put the registers' range round the insertion target
# Whole steps go in up to the target, and trim buffers then close the gap to
# within half a trim step. With whole steps alone the top's registers were
# centred 10 ps after the target (run clock-strip-top).
proc top_centre {} {
  set values [concat {*}[dict values [top_gate_arrivals]]]
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}
set top_mean [top_centre]
set count [expr {max(0, int(floor(($tree_target - $top_mean) / $gate_delay_step)))}]
if {$count} {
  insert_delay [[$block findInst clkbuf_top_trunk] findITerm A] $count
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
set trims 0
while {$trims < 3 && $tree_target - [top_centre] > $trim_delay_step / 2.0} {
  insert_trim [[$block findInst clkbuf_top_trunk] findITerm A]
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  incr trims
}
puts [format "SUMMARY %s cts top registers centred at %.0f ps before the trunk delay, %d buffers, %d trim buffers" \
  $level $top_mean $count $trims]

# Aim the partitions' pins at the insertion target
# A partition's registers spread over its own latency's range, the confirm's
# over 76 ps, wider than the top's registers. Each pin is therefore aimed so
# that its partition's range lies round the insertion target itself, and the
# top's registers, which the trunk can centre only to within half a delay
# step, lie inside those ranges. Aimed at the top's centre instead, the
# partitions took its error too (run enable-clock-top).
proc aim_partitions {} {
  global partition_middles partition_masters_of pin_targets branch_route_allowance insertion_target
  dict for {name middle} $partition_middles {
    set allowance [dict get $branch_route_allowance [dict get $partition_masters_of $name]]
    dict set pin_targets $name [expr {$insertion_target - $middle - $allowance}]
  }
  return [top_centre]
}
set top_centre [aim_partitions]
puts [format "SUMMARY %s cts top registers centred at %.0f ps, target %.0f ps" $level $top_centre $tree_target]

# Top up each branch by half of what it lacks, round by round
# A buffer added to a branch delays it by more than its own delay, and the
# first reading after the branches are laid came out up to 100 ps late, so
# three rounds that aimed at the whole gap left three slices' pins 21 to 45 ps
# late (run cts-port-top). Buffers can only be added, so each round takes half.
# A last whole step goes in for three quarters of one: for 40% of one it left
# the confirm's pin 11 ps late (run clock-strip-top). A trim buffer driving a
# slice's pin added 35 ps, more than a step, so branches take none.
foreach round {1 2 3 4 5 6} {
  set top_centre [aim_partitions]
  foreach iterm $partition_clocks {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    set arrival [expr {[pin_arrival $name/clk] - $open_channel_speedup * [open_run $x $y]}]
    set short [expr {[dict get $pin_targets $name] - $arrival}]
    set count [expr {int($short / $gate_delay_step / 2)}]
    if {$count == 0 && $short > 0.75 * $gate_delay_step} {
      set count 1
    }
    if {$count > 0} {
      insert_delay $iterm $count
    }
    puts [format "branch %s round %d: %.0f ps short of %.0f ps, %d buffers added" $name $round $short \
      [dict get $pin_targets $name] [expr {max($count, 0)}]]
  }
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
}

# Hold the tree's cells in place
# Later legalizations moved clock buffers and gate copies up to 20 um, which
# spread the registers' arrivals from 614 to 1,008 ps at global route.
set frozen 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} continue
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  set net [$output getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
    incr frozen
  }
}
puts "SUMMARY $level cts $frozen clock buffers and gates held in place"
set top_mean [mean [concat {*}[dict values [gate_arrivals clk]]]]
puts [format "SUMMARY %s cts top registers %.0f ps, %d delay and trunk buffers in all" $level $top_mean $delay_count]
foreach iterm $partition_clocks {
  set name [[$iterm getInst] getName]
  puts [format "SUMMARY %s cts branch %s pin %.0f ps, target %.0f ps" $level $name [pin_arrival $name/clk] \
    [dict get $pin_targets $name]]
}

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_constraints
report_arrivals cts
report_corners cts
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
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
