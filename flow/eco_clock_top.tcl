# Clock window at the top by flavour swaps on the clock's delay chains
# Every flop and SRAM of the block must see clk at 490 to 590 ps at SS,
# flat. The tree is balanced on estimates corrected by region, and in run
# make-signoff-5 the class pick's length registers, a delay stage of the
# input pipeline and two SRAMs of the confirm's half 1 came out early, down
# to 477.8 ps, while the latest flop saw 567.5 ps. This stage times the
# routed layout at SS and, for each tap or partition pin whose registers see
# the clock before the floor below, swaps buffers of the chain that feeds it
# alone to a slower flavour of the same footprint, one at a time, until they
# reach the floor. Every wire stays as routed, so no extraction is made in
# this session, which would drop the router's patches from the database it
# writes. A partition pin counts with its registers' earliest and latest
# latency from the partition's own build.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

# Settings of this stage
# The floor keeps 5 ps in hand above the window's early edge, and no swap may
# take a register past the ceiling, 10 ps inside the late edge.
set window_floor 495.0
set window_ceiling 580.0
# Timed flat, a partition's registers see the clock later than the top's
# arrival at its pin plus the partition's own latency, since the pin then
# drives the partition's clock wire: by 6.2 ps in each slice and 8.6 ps in
# the confirm at their earliest registers (run make-signoff-5, the clock
# window check against this stage's timing).
set partition_flat_offset {sav_slice 6.2 sav_confirm 8.6}

read_db $level_dir/5_eco_swap.odb
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_eco_top.spef
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Read each partition's latency to its registers
set partition_latency {}
foreach master $partition_masters {
  set file build/$master/latency_ss.txt
  if {![file exists $file]} {
    error "no latency file $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {min (\S+) max (\S+)} $text -> low high]} {
    error "cannot read $file"
  }
  dict set partition_latency $master [list $low $high]
}

# Group the clock sinks by the net that feeds them
# Each group holds the earliest and latest arrival of its registers at SS.
proc sink_groups {} {
  global partition_latency
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set time [expr {[dict get $corners slow] * 1e12}]
    set low $time
    set high $time
    set master [[$inst getMaster] getName]
    if {[dict exists $partition_latency $master]} {
      lassign [dict get $partition_latency $master] early late
      set offset [dict get $::partition_flat_offset $master]
      set low [expr {$time + $early + $offset}]
      set high [expr {$time + $late + $offset}]
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {[dict exists $groups $name]} {
      lassign [dict get $groups $name] net_low net_high
      set low [expr {min($low, $net_low)}]
      set high [expr {max($high, $net_high)}]
    }
    dict set groups $name [list $low $high]
  }
  return $groups
}

# The next slower flavour of a master, or none
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      set master [[ord::get_db] findMaster $slower]
      if {$master ne "NULL" && [$master getWidth] == [[[ord::get_db] findMaster $name] getWidth]} {
        return $slower
      }
    }
  }
  return {}
}

# Find the instance that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# List the buffers and clock gates above a net, nearest first
# The walk first takes the cells whose output drives nothing else, and then
# shared ones, whose swaps also delay other registers.
proc feeding_chain {net} {
  set chain {}
  set own 0
  set shared 0
  while {[llength $chain] < 16} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    switch -glob [[$driver getMaster] getName] {
      BUF* {set input A}
      ICG* {set input CLK}
      default {break}
    }
    lappend chain $driver
    if {!$shared} {
      incr own
    }
    set net [[$driver findITerm $input] getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      set shared 1
    }
  }
  return [list $chain $own]
}

# Take the earliest and latest arrival over every group
proc window {groups} {
  set low 1e9
  set high -1e9
  dict for {name range} $groups {
    set low [expr {min($low, [lindex $range 0])}]
    set high [expr {max($high, [lindex $range 1])}]
  }
  return [list $low $high]
}

report_corners before_clock_swaps
set groups [sink_groups]
set early {}
dict for {name range} $groups {
  if {[lindex $range 0] < $window_floor} {
    dict set early $name $range
  }
}
puts "SUMMARY $level clock swaps: [dict size $early] clock nets with registers before $window_floor ps"

# Slow each early group's own chain down, one swap at a time
set swaps 0
set left {}
dict for {name range} $early {
  set net [$block findNet $name]
  lassign [feeding_chain $net] chain own
  set groups [sink_groups]
  lassign [dict get $groups $name] low high
  set before $low
  foreach inst $chain {
    while {$low < $window_floor} {
      set slower [slower_master [[$inst getMaster] getName]]
      if {$slower eq ""} break
      set previous [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $slower]
      set groups [sink_groups]
      lassign [dict get $groups $name] new_low new_high
      if {[lindex [window $groups] 1] > $window_ceiling} {
        $inst swapMaster [[ord::get_db] findMaster $previous]
        break
      }
      puts [format "%s: %s to %s, earliest %.1f to %.1f ps" [$inst getName] $previous $slower $low $new_low]
      set low $new_low
      set high $new_high
      incr swaps
    }
    if {$low >= $window_floor} break
  }
  puts [format "%s: %.1f to %.1f ps at SS, %d cells of its own and %d shared above it, latest %.1f ps" $name \
    $before $low $own [expr {[llength $chain] - $own}] $high]
  if {$low < $window_floor} {
    lappend left $name
  }
}
puts "SUMMARY $level clock swaps: $swaps flavour swaps, [llength $left] clock nets still before $window_floor ps"
if {[llength $left]} {
  puts "SUMMARY $level clock swaps: left to the clock window check: $left"
}

# Report the window and the slack after the swaps
lassign [window [sink_groups]] low high
puts [format "SUMMARY %s clock swaps: registers at %.1f to %.1f ps at SS, partitions counted with their own latency" \
  $level $low $high]
report_corners after_clock_swaps
report_flavours clock_swaps
write_db $level_dir/5_eco_clock.odb
