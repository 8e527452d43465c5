# Hand-off netlist timed flat

set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
set views $::env(VIEWS_DIR)
set constraints $::env(SDC)
set session $mode.$corner.$::env(SDC_KIND)

# Stop on the first failed read or link
proc stop {message} {
  puts "views_flat: $::session error: $message"
  exit 1
}

# Read the corner's Liberty of the cells, macros and sensor
# The SRAMs have only a typical view, read at every corner.
suppress_msg 1212
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
  }
  lappend libs {*}[glob -nocomplain $::env(SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
if {[llength $libs] != 15} {
  stop "found [llength $libs] cell libraries for $corner where 15 are needed"
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  lappend libs $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
lappend libs views/thermal_sensor_[string tolower $corner].lib
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
puts "views_flat: $session read [llength $libs] libraries"

# Link the top over the partitions' netlists
foreach level {sav_slice sav_confirm sav_top} {
  if {[catch {read_verilog $views/netlist/$level.v} message]} {
    stop "cannot read $views/netlist/$level.v: $message"
  }
}
if {[catch {link_design sav_top} message]} {
  stop "cannot link sav_top: $message"
}

# List the top's ports with their directions
set file [open $work/$session.ports.txt w]
foreach port [get_ports *] {
  puts $file [join [list [get_full_name $port] [get_property $port direction]] "\t"]
}
close $file

# Check that every partition copy is linked and every cell has a view
foreach {copy module} {u_slice0 sav_slice u_slice1 sav_slice u_slice2 sav_slice u_slice3 sav_slice u_confirm sav_confirm} {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || [get_property $instance ref_name] ne $module || ![get_property $instance is_hierarchical]} {
    stop "$copy is not a linked $module"
  }
}
set missing {}
foreach instance [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"] {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    dict incr missing [get_property $instance ref_name]
  }
}
if {[dict size $missing]} {
  stop "cells without a view: $missing"
}
puts "views_flat: $session linked [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics, the partitions' under each copy's path
set spefs [list {} sav_top]
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend spefs $copy sav_slice
}
lappend spefs u_confirm sav_confirm
foreach {copy level} $spefs {
  set path [expr {$copy eq "" ? {} : [list -path $copy]}]
  if {[catch {read_spef {*}$path $views/spef/$level.spef} message]} {
    stop "cannot read $views/spef/$level.spef: $message"
  }
}
puts "views_flat: $session parasitics read"

# Time as the sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the constraints and keep every warning
# The project's own file sources the sign-off's port budget helper, which
# measures the clock only with the flag set. The partitions' SRAMs get the
# doubled derate of their own constraints, which the hand-off file carries
# itself.
if {$::env(SDC_KIND) eq "project"} {
  set ::clock_tree_built 1
  set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
} else {
  set ::sav_top_corner $corner
}
sta::redirect_string_begin
set status [catch {read_sdc $constraints} message]
set warnings [sta::redirect_string_end]
set file [open $work/$session.sdc_warnings.txt w]
puts -nonewline $file $warnings
close $file
if {$status} {
  stop "cannot read $constraints: $message"
}
if {$::env(SDC_KIND) eq "project"} {
  set_propagated_clock [all_clocks]
}
puts "views_flat: $session read $constraints, [regexp -all -line {^Warning} $warnings] warnings"

set results [open $work/$session.txt w]

# Count the drivers that the parasitics miss
# A driver on no net has none to annotate, nor has an input port that drives
# no pin (the top's 56 unused address bits).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} {
  stop "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {[string first / $driver] >= 0} {
    if {[get_nets -quiet -of_objects [get_pins $driver]] in {{} NULL}} {
      continue
    }
  } elseif {[llength [get_ports -quiet $driver]] == 1} {
    set net [get_nets -quiet $driver]
    if {$net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] == 0} {
      continue
    }
  }
  lappend unannotated $driver
}
puts $results [join [list unannotated [llength $unannotated] [lrange $unannotated 0 9]] "\t"]
puts "views_flat: $session [llength $unannotated] drivers without parasitics"

# List the unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set file [open $work/$session.check_setup.txt w]
puts -nonewline $file $report
close $file

# Find the loads of the sensor's over_temp, through buffers
# The sensor's Liberty gives over_temp no arc, so check_setup lists its loads
# as unconstrained under either file, although report_checks times their
# bounds. The top's own stages let such loads pass alike.
set waived {}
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

# Write each listed pin under its fault, waived or not
set fault {}
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> fault]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set waiver [expr {[string match "*unconstrained endpoint*" $fault] && $name in $waived ? "over_temp load" : "-"}]
    puts $results [join [list setup_fault $fault $name $waiver] "\t"]
  } elseif {[string trim $line] ne ""} {
    puts $results [join [list setup_fault $line - -] "\t"]
  }
}

# Write the worst setup and hold slack and every port's
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $results [join [list worst setup [format %.2f $worst_setup]] "\t"]
puts $results [join [list worst hold [format %.2f $worst_hold]] "\t"]
foreach port [get_ports *] {
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {$slack eq "" || abs($slack) > 1e6} {
      set slack -
    } else {
      set slack [format %.2f $slack]
    }
    puts $results [join [list port $check [get_full_name $port] $slack] "\t"]
  }
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 > $work/$session.setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 > $work/$session.hold.rpt
puts "views_flat: $session worst slack setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"

# Time the ports again without derates, when asked
# The Liberty models are written from nominal delays, so the difference
# shows what the block's own OCV costs each port and the models leave out.
if {[info exists ::env(NOMINAL)] && $::env(NOMINAL)} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set typical [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64 */thermal_sensor}]
  set_timing_derate -early 1.0 -cell_delay $typical
  set_timing_derate -late 1.0 -cell_delay $typical
  foreach port [get_ports *] {
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $port $property]
      if {$slack ne "" && abs($slack) < 1e6} {
        puts $results [join [list nominal $check [get_full_name $port] [format %.2f $slack]] "\t"]
      }
    }
  }
  puts "views_flat: $session ports timed again without derates"
}

# Measure the port budgets' reference registers under the project's file
# Each port delay counts from the late arrival at the register for its
# maximum and the early one for its minimum, as the timer takes it.
if {$::env(SDC_KIND) eq "project"} {
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      stop "no reference register for $clock: $words"
    }
    set pin [lindex $words 3]
    puts $results [join [list reference $clock [get_full_name $pin] \
      [format %.2f [get_property $pin arrival_max_rise]] [format %.2f [get_property $pin arrival_min_rise]]] "\t"]
  }
}

# Write every flop and SRAM clock pin with its arrival
# An arrival is midway between the early and the late one, for the rising
# and the falling edge, and the falling one counts from the clock's falling
# edge at half its period. A pin that no clock reaches gets a dash.
if {$::env(SDC_KIND) eq "project"} {
  set pins [all_registers -clock_pins]
  foreach instance [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {![get_property $pin is_register_clock] && [llength [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
  }
  set arrivals [open $work/$session.arrivals.txt w]
  foreach pin $pins {
    set name [get_full_name $pin]
    switch -glob [get_property [get_cells -of_objects $pin] ref_name] {
      fake* {set kind sram}
      thermal_sensor {set kind sensor}
      default {set kind flop}
    }
    switch -glob $name {
      u_slice*/* -
      u_confirm/* {set level [lindex [split $name /] 0]}
      default {set level top}
    }
    set clocks [get_property $pin clocks]
    set rise [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set fall [expr {([get_property $pin arrival_min_fall] + [get_property $pin arrival_max_fall]) / 2}]
    if {[llength $clocks] != 1 || abs($rise) > 1e6 || abs($fall) > 1e6} {
      puts $arrivals [join [list - $level $kind $name - -] "\t"]
      continue
    }
    set fall [expr {$fall - [get_property $clocks period] / 2}]
    puts $arrivals [join [list [get_full_name $clocks] $level $kind $name [format %.2f $rise] [format %.2f $fall]] "\t"]
  }
  close $arrivals
}

close $results
puts "views_flat: $session done"
