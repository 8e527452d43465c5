# Clock tree procedures

# Find the instance that drives a net
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Find the clock gate above a clock pin
proc clock_gate_of {iterm} {
  while 1 {
    set inst [driver_of [$iterm getNet]]
    if {$inst eq ""} {
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Group the slow-corner clock arrivals by clock gate
proc gate_arrivals {clock} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set gate [clock_gate_of $iterm]
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend groups $key [expr {[dict get $corners slow] * 1e12}]
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insert a chain of delay buffers ahead of an input pin
proc insert_delay {iterm count} {
  global delay_master delay_count
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $delay_master clkbuf_gate_delay_$delay_count]
    set next [odb::dbNet_create $block clknet_gate_delay_$delay_count]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
    incr delay_count
  }
  $iterm connect $net
}

# Find the leaf nets of the free tree
# A leaf net is driven by a buffer on the ungated part of the clock and
# reaches flops. Nets behind a clock gate must never clock an SRAM.
proc free_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      } elseif {[string match SDF* $name]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM a leaf of its own
proc hang_srams {sram_clocks clock_net} {
  global sram_clock_buffer
  set block [ord::get_db_block]
  set leaves {}
  foreach net [free_leaf_nets $clock_net] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $parent $x $y]
  }
  if {![llength $leaves]} {
    error "no free leaf net for the SRAMs"
  }
  set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
  set index 0
  foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf parent x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
        set leaf_x $x
        set leaf_y $y
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s on %s, %.1f um from the leaf" [[$iterm getInst] getName] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
    incr index
  }
}

# Delay each gated branch to the free registers' mean
proc balance_gates {clock} {
  global gate_delay_step
  set block [ord::get_db_block]
  set groups [gate_arrivals $clock]
  set target [mean [dict get $groups free]]
  dict for {name values} $groups {
    if {$name eq "free"} continue
    set count [expr {int(round(($target - [mean $values]) / $gate_delay_step))}]
    puts [format "gate %s: %d registers, mean %.0f ps, free mean %.0f ps, %d buffers added" $name \
      [llength $values] [mean $values] $target [expr {max($count, 0)}]]
    if {$count <= 0} continue
    insert_delay [[$block findInst $name] findITerm CLK] $count
  }
  detailed_placement
  estimate_parasitics -placement
}

# Move or delay each SRAM's buffer to the free registers' mean
proc balance_srams {clock} {
  global gate_delay_step sram_master
  set groups [gate_arrivals $clock]
  set target [mean [dict get $groups free]]
  set moved 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set offset [expr {[dict get $corners slow] * 1e12 - $target}]
    set buffer_input [[driver_of [$iterm getNet]] findITerm A]
    puts [format "SRAM %s: %.0f ps from the free mean" [$inst getName] $offset]
    if {$offset > 0.6 * $gate_delay_step} {
      set parent_driver [driver_of [$buffer_input getNet]]
      if {$parent_driver ne "" && [string match BUF* [[$parent_driver getMaster] getName]]} {
        $buffer_input disconnect
        $buffer_input connect [[$parent_driver findITerm A] getNet]
        incr moved
      }
    } elseif {$offset < -0.6 * $gate_delay_step} {
      insert_delay $buffer_input [expr {int(round(-$offset / $gate_delay_step))}]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  return $moved
}

# Find the output pin of an instance
proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Group pins into boxes whose width plus height is at most span
proc group_pins {pins span} {
  set groups {}
  while {[llength $pins]} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set mean_x [expr {$sum_x / [llength $pins]}]
    set mean_y [expr {$sum_y / [llength $pins]}]
    set seed ""
    set seed_distance -1
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$distance > $seed_distance} {
        set seed $pin
        set seed_distance $distance
      }
    }
    lassign [$seed getAvgXY] found seed_x seed_y
    set order {}
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      lappend order [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $pin]
    }
    set group {}
    set rest {}
    lassign [list $seed_x $seed_y $seed_x $seed_y] x_low y_low x_high y_high
    foreach entry [lsort -integer -index 0 $order] {
      set pin [lindex $entry 1]
      lassign [$pin getAvgXY] found x y
      set new_low_x [expr {min($x_low, $x)}]
      set new_low_y [expr {min($y_low, $y)}]
      set new_high_x [expr {max($x_high, $x)}]
      set new_high_y [expr {max($y_high, $y)}]
      if {$new_high_x - $new_low_x + $new_high_y - $new_low_y <= $span} {
        lappend group $pin
        lassign [list $new_low_x $new_low_y $new_high_x $new_high_y] x_low y_low x_high y_high
      } else {
        lappend rest $pin
      }
    }
    lappend groups [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] $group]
    set pins $rest
  }
  return $groups
}

# Centre an instance on a point
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Bring far clock sinks within reach of a buffer
# The far sinks of a leaf are grouped, and each group gets a copy of the leaf
# buffer on the same input, so they keep their depth. A far sink hanging on a
# branch net instead gets a buffer on that net, which puts it at the depth of
# the clustered sinks beside it.
proc tighten_leaves {reach} {
  global level
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [[output_of $driver] getAvgXY] found driver_x driver_y

    # Find the far sinks and whether the net also feeds buffers
    set far {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          incr branches
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue

    # Give each group of far sinks a buffer of its own
    set source [expr {$branches ? $net : [[$driver findITerm A] getNet]}]
    foreach group [group_pins $far [expr {2 * $limit}]] {
      lassign $group x y members
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_reach_$added]
      set leaf [odb::dbNet_create $block clknet_reach_$added]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $leaf
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf
      }
      place_at $buffer $x $y
      puts [format "%s: %d far sinks on %s, from %s" [$buffer getName] [llength $members] \
        [$net getName] [$source getName]]
      incr added
    }
  }
  puts "SUMMARY $level cts far sinks $added buffers added"
}
