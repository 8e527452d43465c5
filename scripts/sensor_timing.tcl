# Thermal sensor interface timing, flat

# Load the flat design as the flat timing does
set prefix sensor_timing
source $::env(REPOSITORY)/scripts/flat_timing.tcl

# Sensor pins timed against ring_clk
set sensor u_sensor
set inputs [get_pins -quiet [list $sensor/enable $sensor/select*]]
set outputs [get_pins -quiet $sensor/code*]
if {[llength $inputs] != 3 || [llength $outputs] != 13} {
  stop "found [llength $inputs] input and [llength $outputs] output pins of $sensor where 3 and 13 are expected"
}

# Write one line a pin and check: the worst path's slack, clocks and ends
# A pin that no constrained path reaches gets the word none.
set rows [open $work/$mode.$corner.pins.txt w]
foreach {side check} {max setup min hold} {
  foreach {direction pins through} [list input $inputs -to output $outputs -through] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set paths [find_timing_paths $through $pin -path_delay $side -sort_by_slack]
      if {![llength $paths]} {
        puts $rows [join [list $check $direction $name none] \t]
        continue
      }
      set path [lindex $paths 0]
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      puts $rows [join [list $check $direction $name [format %.1f [get_property $path slack]] \
        [expr {$launch eq "" ? "-" : [get_full_name $launch]}] [expr {$capture eq "" ? "-" : [get_full_name $capture]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }

    # Keep the worst path of the group in full
    report_checks $through $pins -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1 \
      > $work/$mode.$corner.$check.$direction.rpt
  }
}
close $rows
puts "sensor_timing: $mode $corner timed [llength $inputs] input and [llength $outputs] output pins"
puts "sensor_timing: $mode $corner done"
