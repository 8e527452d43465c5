# Slew at the top by flavour swaps on the second routed repair's wires
# The second routed repair routes again the nets within 10 um of each change,
# and a long net can come out longer than the extraction that its repair
# read. In the closing run's first start, one such net, from an inverter in
# the east strip round the confirm's north-east corner to a buffer in the
# north channel, reached 323.1 ps at SS against 320 ps after that stage (run
# make-signoff-4), where the repair's slew margin had seen nothing. This
# stage times the repaired layout on that stage's extraction and swaps the
# driver of each pin over its slew limit to a faster flavour of the same
# footprint, so that every wire stays as routed. No extraction is made in
# this session, which would drop the router's patches from the database that
# it writes. A pin that the fastest flavour does not bring under its limit is
# reported and left to the sign-off.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/5_eco_top.odb
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_eco_top.spef
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# List the pins over their slew limit
# The scan enable's case analysis is lifted, so that its nets count as in
# shift mode.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    } elseif {[string match "*VIOLATED*" $line]} {
      error "cannot read the slew report line: $line"
    }
  }
  return $pins
}
proc find_timing_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "cannot find the pin $name"
  }
  return $pin
}

# The next faster flavour of a master, or none
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      set master [[ord::get_db] findMaster $faster]
      if {$master ne "NULL" && [$master getWidth] == [[[ord::get_db] findMaster $name] getWidth]} {
        return $faster
      }
    }
  }
  return {}
}

set violators [slew_violators]
puts "SUMMARY $level slew swaps: [llength $violators] pins over their slew limit before"
set swaps 0
set left {}
foreach name $violators {
  set pin [find_timing_pin $name]
  set drivers {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      lappend drivers $other
    }
  }
  if {[llength $drivers] != 1} {
    error "the net of $name has [llength $drivers] drivers"
  }
  set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
  set before [get_property $pin slew_max]
  while {[lsearch -exact [slew_violators] $name] >= 0} {
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster eq ""} break
    puts "[$inst getName]: [[$inst getMaster] getName] to $faster"
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swaps
  }
  set after [get_property $pin slew_max]
  if {[lsearch -exact [slew_violators] $name] >= 0} {
    lappend left $name
  }
  puts [format "%s: %.1f ps before, %.1f ps after, driven by %s (%s)" $name $before $after [$inst getName] \
    [[$inst getMaster] getName]]
}
set violators [slew_violators]
puts "SUMMARY $level slew swaps: $swaps flavour swaps, [llength $violators] pins over their slew limit after"
if {[llength $violators]} {
  puts "SUMMARY $level slew swaps: left to the sign-off: $violators"
}
report_flavours slew_swaps
write_db $level_dir/5_eco_swap.odb
