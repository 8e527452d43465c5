# Hand-off timing model read back

set corner $::env(CORNER)
set model $::env(MODEL)
set work $::env(WORK)
set failures 0

proc fault {message} {
  puts "views_read_lib: $::corner fault: $message"
  incr ::failures
}

# Read the model alone, as a chip session would
if {[catch {read_liberty $model} message]} {
  puts "views_read_lib: $corner error: cannot read $model: $message"
  exit 1
}
set cell [get_lib_cells -quiet */sav_top]
if {[llength $cell] != 1} {
  puts "views_read_lib: $corner error: $model defines no sav_top"
  exit 1
}

# Compare the model's pins with the netlist's ports
set expected {}
set file [open $::env(PORTS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name direction
  dict set expected $name $direction
}
close $file
set buses {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
  dict set bits $name [get_property $pin direction]
}
dict for {name direction} $expected {
  if {![dict exists $bits $name]} {
    fault "port $name of the netlist has no pin"
  } elseif {[dict get $bits $name] ne $direction} {
    fault "pin $name is [dict get $bits $name] in the model and $direction in the netlist"
  }
}
dict for {name direction} $bits {
  if {![dict exists $expected $name] && ![dict exists $buses $name]} {
    fault "pin $name is no port of the netlist"
  }
}

# Count the model's arcs by role
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
}
foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
  if {![dict exists $roles $role]} {
    fault "the model has no $role arc"
  }
}
puts "views_read_lib: $corner $model read, [dict size $expected] ports, arcs $roles"

# Time the model in a chip-level wrapper
# Every port runs straight through the wrapper, with budgets of nothing, so
# each arc of the model shows as a path.
set wrapper [open $work/wrapper_$corner.v w]
set ports {}
set declarations {}
set connections {}
dict for {name direction} $expected {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {$bus in $ports} continue
    set indices [dict get $buses $bus]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    set name $bus
  } else {
    set range ""
  }
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
puts $wrapper "module chip ([join $ports {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  sav_top u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
if {[catch {read_verilog $work/wrapper_$corner.v} message] || [catch {link_design chip} message]} {
  puts "views_read_lib: $corner error: cannot link the model in a wrapper: $message"
  exit 1
}
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1 || abs($hold) > 1} {
  fault "the wrapper has no timed path through the model"
} else {
  puts [format "views_read_lib: %s wrapper timed, worst setup %.1f ps, hold %.1f ps against empty budgets" \
    $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

if {$failures} {
  puts "views_read_lib: $corner $failures faults"
  exit 1
}
puts "views_read_lib: $corner done"
