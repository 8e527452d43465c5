# Flat timing across the levels

set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
if {![info exists prefix]} {
  set prefix flat_timing
}
set results [open $work/$mode.$corner.txt w]

# Stop on the first failed read or link
proc stop {message} {
  puts "$::prefix: $::mode $::corner error: $message"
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
puts "$prefix: $mode $corner read [llength $libs] libraries"

# Link the top over the partitions' netlists
foreach netlist [list $::env(SLICE_NETLIST) $::env(CONFIRM_NETLIST) $::env(TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    stop "cannot read $netlist: $message"
  }
}
if {[catch {link_design sav_top} message]} {
  stop "cannot link sav_top: $message"
}

# Check that every partition copy is its netlist and every cell has a view
# Only physical cells (taps, fill, decaps) may stay without a view.
foreach {copy module} {u_slice0 sav_slice u_slice1 sav_slice u_slice2 sav_slice u_slice3 sav_slice u_confirm sav_confirm} {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || [get_property $instance ref_name] ne $module || ![get_property $instance is_hierarchical]} {
    stop "$copy is not a linked $module"
  }
}
set missing {}
foreach instance [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"] {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    set name [get_property $instance ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr missing $name
    }
  }
}
if {[dict size $missing]} {
  stop "cells without a view: $missing"
}
puts "$prefix: $mode $corner linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, the partitions' under each copy's path
set spefs [list {} $::env(TOP_SPEF)]
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend spefs $copy $::env(SLICE_SPEF)
}
lappend spefs u_confirm $::env(CONFIRM_SPEF)
foreach {copy spef} $spefs {
  set path [expr {$copy eq "" ? {} : [list -path $copy]}]
  if {[catch {read_spef {*}$path $spef} message]} {
    stop "cannot read $spef: $message"
  }
}
puts "$prefix: $mode $corner parasitics read"

# Derate the partitions' SRAMs as their own constraints do
# They have only a typical view, so they carry twice the cell derate. The
# top's constraints derate the buffer and the sensor alike.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Read the top's constraints with the clocks propagated
# The flag makes the port delays count from the mean clock arrival, as in
# the sign-off's timing after the tree.
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {read_sdc constraints/sav_top.$mode.sdc} message]} {
  stop "cannot read constraints/sav_top.$mode.sdc: $message"
}
if {$::env(EXTRA_SDC) ne ""} {
  if {[catch {read_sdc $::env(EXTRA_SDC)} message]} {
    stop "cannot read $::env(EXTRA_SDC): $message"
  }
  puts "$prefix: $mode $corner added $::env(EXTRA_SDC)"
}
set_propagated_clock [all_clocks]

# Count each level's drivers without parasitics
# A driver on no net (the tree's dummy loads) has none to annotate, nor has
# an input port that drives no pin (the top's 56 unused address bits, whose
# nets the extraction leaves out). Such ports are counted apart.
report_parasitic_annotation -report_unannotated > $work/$mode.$corner.annotation.txt
set annotation [read [set file [open $work/$mode.$corner.annotation.txt]]]
close $file
if {[regexp -all {Found \d+ } $annotation] != 2} {
  stop "cannot read the parasitic annotation report"
}
set unannotated {top 0 slice 0 confirm 0}
set unloaded_ports 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {[string first / $driver] >= 0 && [get_nets -quiet -of_objects [get_pins $driver]] in {{} NULL}} {
    continue
  }
  if {[string first / $driver] < 0} {
    # A top port's net bears the port's name.
    if {[llength [get_ports -quiet $driver]] == 1} {
      set net [get_nets -quiet $driver]
      if {$net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] == 0} {
        incr unloaded_ports
        continue
      }
    }
  }
  switch -glob $driver {
    u_slice* {dict incr unannotated slice}
    u_confirm/* {dict incr unannotated confirm}
    default {dict incr unannotated top}
  }
}
dict for {level count} $unannotated {
  puts $results [join [list unannotated $level $count] "\t"]
}
puts "$prefix: $mode $corner drivers without parasitics: $unannotated, and $unloaded_ports input ports that drive no pin"

# End here for a check that needs only the loaded design
if {$prefix ne "flat_timing"} {
  close $results
  return
}

# Report a group of paths as: worst slack, total negative slack, failing endpoints and worst path
proc summary {paths} {
  if {![llength $paths]} {
    return {}
  }
  set worst [lindex $paths 0]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list [get_property $worst slack] $total $failing \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

# Time every crossing between the levels, the sensor's interface and the whole block
set crossings {
  top_to_slices {u_slice*/slot_* u_slice*/rst_n u_slice*/scan_in*}
  slices_to_top {u_slice*/hit* u_slice*/update_status_* u_slice*/scan_out*}
  top_to_confirm {u_confirm/request_* u_confirm/rst_n u_confirm/scan_in*}
  confirm_to_top {u_confirm/response_* u_confirm/scan_out*}
  top_to_sensor {u_sensor/enable}
  sensor_to_top {u_sensor/code*}
}
foreach {side check} {max setup min hold} {
  foreach {name pins} $crossings {
    set paths [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 100000 -sort_by_slack]
    set line [summary $paths]
    if {$line eq ""} {
      stop "no $check path through $name"
    }
    puts $results [join [list crossing $check $name {*}$line] "\t"]
    puts [format "flat_timing: %s %s %-5s %-15s %8.1f ps" $mode $corner $check $name [lindex $line 0]]
    report_checks -through [get_pins $pins] -path_delay $side -format full_clock_expanded \
      -fields {slew cap} -digits 1 > $work/$mode.$corner.$check.$name.rpt
  }
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -sort_by_slack]
  set line [summary $paths]
  if {$line eq ""} {
    stop "no $check path"
  }
  lset line 1 [total_negative_slack -$side]
  puts $results [join [list block $check all {*}$line] "\t"]
  puts [format "flat_timing: %s %s %-5s %-15s %8.1f ps" $mode $corner $check all [lindex $line 0]]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $work/$mode.$corner.$check.rpt
}

close $results
puts "$prefix: $mode $corner done"
