# Static IR drop at the thermal sensor's pins

set odb_file $::env(ODB)
set work $::env(WORK)
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)

set failures 0
proc result {name status figure} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "sensor_ir: %-8s %-4s %s" $name $status $figure]
}
proc finish {} {
  global failures
  if {$failures} {
    puts "sensor_ir: FAIL ($failures items failed)"
    exit 1
  }
  puts "sensor_ir: PASS"
  exit 0
}

# Read a whole file, or fail the named item
proc read_text {item file} {
  if {![file readable $file]} {
    result $item FAIL "cannot read $file"
    finish
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

set sensor_name u_sensor
set sensor_master thermal_sensor
set sensor_current [expr {$::env(SENSOR_MA) * 1e-3}]
set regfile_master fakeregfile_64x64
set regfile_power 0.5e-3
set limit_pct 1.0

# Sign-off run whose workload activity and parasitics are used
# Without one, the cells take the kit's default activity, as an estimate.
set signoff_dir $::env(SIGNOFF_DIR)
set workload [expr {$signoff_dir ne ""}]
set signoff_config signoff/sav_top.toml

# Coverage of the workload's activity
# The sign-off's power check asks for 95% of the pins. An activity file with
# many entries on no pin was written for another netlist.
set activity_cover_pct 95.0
set activity_unused_pct 1.0

# Supply and sources
# The drop is taken as a share of 0.7 V, the typical corner's supply, because
# the sign-off reads static IR at that corner and its power settings count the
# sensor's 0.6 mA at 0.7 V. Each net is fed along the whole length of its M7
# straps, which are the top's block pins. The block's budget starts where the
# chip's grid lands on those straps, and the top's share of 1.5% is counted
# from them as in the sign-off, so the sensor's 1% is the top's own drop.
set supply 0.7
set source_layer M7

# Read the typical views
puts "sensor_ir: reading the typical Liberty and $odb_file"
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib]
    if {[llength $files] != 1} {
      error "no single TT Liberty of $group $vt in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/$regfile_master.lib
read_liberty views/thermal_sensor_tt.lib
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the sensor and the nets on its supply pins
set sensor [$block findInst $sensor_name]
if {$sensor eq "NULL"} {
  result sensor FAIL "no instance $sensor_name"
  finish
}
set master [[$sensor getMaster] getName]
set nets [dict create]
set problems {}
if {$master ne $sensor_master} {
  lappend problems "master $master, not $sensor_master"
}
foreach pin {VDD VSS} {
  set iterm [$sensor findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend problems "$pin on no net"
    continue
  }
  dict set nets $pin [[$iterm getNet] getName]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "M5"} {
    lappend problems "$pin on $layers, not M5"
  }
}
set box [$sensor getBBox]
set place [format "at (%.3f, %.3f) um" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
if {[llength $problems]} {
  result sensor FAIL "$sensor_name $place: [join $problems {, }]"
  finish
}
result sensor PASS [format "%s (%s) %s, VDD on %s, VSS on %s, pins on M5, %g mA" $sensor_name $master $place \
  [dict get $nets VDD] [dict get $nets VSS] [expr {1e3 * $sensor_current}]]

# Define the clocks at their functional periods
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Estimate the power of the top's own cells with the default activity
# The cells take OpenSTA's default activity, which is set here to make it
# visible (0.1 toggles a cycle and a duty of 0.5 at the inputs, propagated
# through the logic), at the typical corner with parasitics estimated from
# the placement.
if {!$workload} {
  puts "sensor_ir: estimating the power of the cells with the default activity"
  set_power_activity -input -activity 0.1 -duty 0.5
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Find the window of the sign-off's power
# The configuration names each end as a figure of the bench or as a time in
# ns, and the activity run states the times that it counted toggles between.
# The two must agree, and the run must be the bench's sustained workload.
if {$workload} {
  set ends [dict create]
  set section ""
  foreach line [split [read_text window $signoff_config] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
    if {$section eq "power" && [regexp {^\s*(from_ns|to_ns)\s*=\s*"?([^"\s#]+)"?} $line -> key value]} {
      dict set ends $key $value
    }
  }
  set bench_log [read_text window $signoff_dir/activity/run.log]
  set bench_command [read_text window $signoff_dir/activity/run.log.cmd]
  set problems {}
  set window {}
  if {[dict size $ends] != 2} {
    lappend problems "$signoff_config gives no from_ns and to_ns under power"
  } elseif {![regexp {\+test=(\S+)} $bench_command -> test] ||
      ![regexp {\+so_from_ns=([0-9.]+)} $bench_command -> counted_from] ||
      ![regexp {\+so_to_ns=([0-9.]+)} $bench_command -> counted_to]} {
    lappend problems "the activity run's command names no test or window"
  } else {
    if {$test ne "workload"} {
      lappend problems "the activity comes from +test=$test, not +test=workload"
    }
    if {![regexp -line {^BENCH PASS$} $bench_log]} {
      lappend problems "the activity run did not pass"
    }
    foreach key {from_ns to_ns} counted [list $counted_from $counted_to] {
      set end [dict get $ends $key]
      if {[string is double -strict $end]} {
        set value $end
      } elseif {![regexp -line "^FIGURE $end (\[0-9.\]+)\$" $bench_log -> value]} {
        lappend problems "the activity run gives no figure $end"
        continue
      }
      if {abs($value - $counted) > 0.5} {
        lappend problems "toggles were counted from $counted_from to $counted_to ns, but the power's $key is $value ns"
      }
      lappend window $value
    }
  }
  if {[llength $problems]} {
    result window FAIL [join $problems ", "]
    finish
  }
  lassign $window from to
  result window PASS [format "+test=%s, %.0f to %.0f ns (%.0f ns), the sign-off's power window (%s to %s)" \
    $test $from $to [expr {$to - $from}] [dict get $ends from_ns] [dict get $ends to_ns]]
}

# Read the workload's activity as data
# Each line gives a pin's path, with dots for slashes and no escapes, its
# toggles a second and its share of time at 1.
if {$workload} {
  set activity_file $signoff_dir/activity/activity.tcl
  puts "sensor_ir: reading $activity_file"
  set activity [dict create]
  foreach line [split [read_text activity $activity_file] \n] {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  set entries [dict size $activity]
}

# Set each pin's and data input port's activity
# The clock ports take theirs from the clocks.
if {$workload} {
  set unit_seconds [sta::time_ui_sta 1.0]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set pins 0
  set covered 0
  set used 0
  foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density * $unit_seconds}] -duty $duty
      incr covered
      incr used
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {![dict exists $activity $name]} continue
    incr used
    if {$name ni $clock_ports && [get_property $port direction] eq "input"} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * $unit_seconds}] -duty $duty
    }
  }
  set covered_pct [expr {$pins ? 100.0 * $covered / $pins : 0.0}]
  set unused [expr {$entries - $used}]
  set unused_pct [expr {$entries ? 100.0 * $unused / $entries : 100.0}]
  set passed [expr {$covered_pct >= $activity_cover_pct && $unused_pct <= $activity_unused_pct}]
  result activity [expr {$passed ? "PASS" : "FAIL"}] [format \
    "%d of %d pins (%.1f%%, at least %g%%), %d of %d entries on no pin or port (%.1f%%, at most %g%%)" \
    $covered $pins $covered_pct $activity_cover_pct $unused $entries $unused_pct $activity_unused_pct]
}

# Read the sign-off's typical parasitics and count the drivers that they miss
# A driver on no net (the tree's dummy loads) and an input port that drives
# no pin (the unused address bits) have nothing to annotate.
if {$workload} {
  set spef $signoff_dir/parasitics/TT.spef
  if {![file readable $spef]} {
    result parasitics FAIL "cannot read $spef"
    finish
  }
  puts "sensor_ir: reading $spef"
  read_spef $spef
  set annotation_file $work/annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set lines [split [read_text parasitics $annotation_file] \n]
  if {[llength [lsearch -all -regexp $lines {^Found \d+ }]] != 2} {
    result parasitics FAIL "cannot read the annotation report $annotation_file"
    finish
  }
  set missing {}
  set unloaded 0
  foreach line $lines {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    if {[string first / $driver] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    } else {
      set net [get_nets -quiet $driver]
      if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] == 0} {
        set net {}
      }
    }
    if {$net in {{} NULL}} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  }
  set examples [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]
  result parasitics [expr {[llength $missing] ? "FAIL" : "PASS"}] [format \
    "%s, %d drivers without parasitics%s, %d without a net or load left out" \
    [file tail $spef] [llength $missing] $examples $unloaded]
}

# Report the power of the cells
report_power

# Give M8 and M9 a resistance
# The platform leaves them at zero, which stops the solver (PSM-0021) once a
# supply shape lies on them. They get the figures of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Make the M7 straps the only sources
# The solver feeds a net over every box of its block pins, which also holds
# the rail and strap ends at the die edge. Those boxes stay as wires, and a
# new pin takes only the M7 boxes.
set problems {}
set sources [dict create]
dict for {pin name} $nets {
  set net [$block findNet $name]
  set straps {}
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        set corners [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        odb::dbSBox_create $wire $layer {*}$corners STRIPE
        if {[$layer getName] eq $source_layer} {
          lappend straps $corners
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  if {[llength $straps] == 0} {
    lappend problems "$name has no $source_layer strap in its pins"
    continue
  }
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach corners $straps {
    odb::dbBox_create $bpin [$tech findLayer $source_layer] {*}$corners
  }
  $bpin setPlacementStatus FIRM
  set length 0.0
  foreach corners $straps {
    lassign $corners x0 y0 x1 y1
    set length [expr {$length + [ord::dbu_to_microns [expr {max($x1 - $x0, $y1 - $y0)}]]}]
  }
  dict set sources $pin [format "%s %d straps, %.0f um" $name [llength $straps] $length]
}
if {[llength $problems]} {
  result sources FAIL [join $problems ", "]
  finish
}
result sources PASS "$source_layer straps over their whole length: [join [dict values $sources] {; }]"

# Load the sensor and the register file
# The sensor's Liberty states no power and the register file's gives none
# that can be used, so both take the specification's figures. The partitions'
# current reaches their M6 pins straight from the M7 straps and shares no
# resistance with the sensor's path, so they are left without power.
set_pdnsim_net_voltage -net [dict get $nets VDD] -voltage $supply
set_pdnsim_net_voltage -net [dict get $nets VSS] -voltage 0
set_pdnsim_inst_power -inst $sensor_name -power [expr {$sensor_current * $supply}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $regfile_power
  }
}

# Solve each net and read the sensor's pin
dict for {pin name} $nets {
  puts "sensor_ir: solving $name"
  set voltages $work/$name.voltage.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $name -voltage_file $voltages} message]} {
    result $pin FAIL "the solver stopped on $name ($message), see its messages above"
    continue
  }
  if {![file exists $voltages]} {
    result $pin FAIL "the solver wrote no voltages for $name"
    continue
  }
  set pin_drop ""
  set worst 0.0
  set stream [open $voltages]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} continue
    lassign $fields inst terminal layer x y volts
    set drop [expr {$pin eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    if {[string map {\\ {}} $inst] eq $sensor_name && $terminal eq $pin} {
      set pin_drop [expr {$pin_drop eq "" ? $drop : max($pin_drop, $drop)}]
    }
  }
  close $stream
  if {$pin_drop eq ""} {
    result $pin FAIL "no voltage at $sensor_name/$pin in $voltages"
    continue
  }
  set percent [expr {100.0 * $pin_drop / $supply}]
  result $pin [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}] [format \
    "%.2f mV at %s/%s, %.3f%% of %.2f V, at most %g%% (worst cell pin of the top %.2f%%)" \
    [expr {1e3 * $pin_drop}] $sensor_name $pin $percent $supply $limit_pct [expr {100.0 * $worst / $supply}]]
}

finish
