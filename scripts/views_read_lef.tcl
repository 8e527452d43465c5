# Hand-off abstract read back

set lef $::env(LEF)
lassign $::env(OUTLINE) outline_x0 outline_y0 outline_x1 outline_y1
set failures 0

proc fault {message} {
  puts "views_read_lef: fault: $message"
  incr ::failures
}

# Read the kit's technology and the abstract as integration would
if {[catch {read_lef $::env(TECH_LEF)} message]} {
  puts "views_read_lef: error: cannot read $::env(TECH_LEF): $message"
  exit 1
}
if {[catch {read_lef $lef} message]} {
  puts "views_read_lef: error: cannot read $lef: $message"
  exit 1
}
set master [[ord::get_db] findMaster sav_top]
if {$master eq "NULL"} {
  puts "views_read_lef: error: $lef defines no sav_top"
  exit 1
}

# Check the class and outline against the GDS
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {[$master getType] ne "BLOCK"} {
  fault "sav_top is of class [$master getType], not BLOCK"
}
if {abs($width - ($outline_x1 - $outline_x0)) > 0.0005 || abs($height - ($outline_y1 - $outline_y0)) > 0.0005} {
  fault "sav_top is $width x $height um, and the GDS spans $outline_x0 $outline_y0 to $outline_x1 $outline_y1"
}
puts "views_read_lef: sav_top $width x $height um, class [$master getType]"

# Read the netlist's ports and directions
set expected {}
set file [open $::env(PORTS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name direction
  dict set expected $name [string toupper $direction]
}
close $file

# Check every pin's direction, use and shapes
# Signal pins lie on the outline on a routing layer, and the supplies on
# their M7 straps alone.
set layers {}
set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fault "pin $name has no shape"
    continue
  }
  if {$name in {VDD VSS}} {
    set wanted [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    if {$use ne $wanted} {
      fault "pin $name is of use $use, not $wanted"
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M7"} {
        fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    dict set found $name [llength $boxes]
    continue
  }
  if {![dict exists $expected $name]} {
    fault "pin $name is no port of the netlist"
    continue
  }
  if {[$mterm getIoType] ne [dict get $expected $name]} {
    fault "pin $name is [$mterm getIoType] in the LEF and [dict get $expected $name] in the netlist"
  }
  if {$use ni {SIGNAL CLOCK}} {
    fault "pin $name is of use $use"
  }
  set on_edge 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      fault "pin $name has a shape on [$layer getName], which is no routing layer"
    }
    dict incr layers [$layer getName]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$x0 < -0.0005 || $y0 < -0.0005 || $x1 > $width + 0.0005 || $y1 > $height + 0.0005} {
      fault "pin $name has a shape outside the outline"
    }
    if {abs($x0) < 0.0005 || abs($y0) < 0.0005 || abs($x1 - $width) < 0.0005 || abs($y1 - $height) < 0.0005} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    fault "pin $name does not reach the outline"
  }
  dict set found $name [llength $boxes]
}
dict for {name direction} $expected {
  if {![dict exists $found $name]} {
    fault "port $name of the netlist has no pin"
  }
}
foreach name {VDD VSS} {
  if {![dict exists $found $name]} {
    fault "no supply pin $name"
  }
}
puts "views_read_lef: [expr {[dict size $found] - 2}] signal pins on $layers,\
  VDD [expr {[dict exists $found VDD] ? [dict get $found VDD] : 0}] and VSS [expr {[dict exists $found VSS] ? [dict get $found VSS] : 0}] straps"

# Check that M1 to M7 are obstructed over the whole outline
set covered {}
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr blocked $layer
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    fault "$layer is not obstructed over the whole outline"
  }
}
foreach layer {M8 M9} {
  if {[dict exists $blocked $layer]} {
    fault "$layer is obstructed, and the chip owns it"
  }
}
puts "views_read_lef: whole-outline obstructions on [lsort -unique $covered]"

if {$failures} {
  puts "views_read_lef: $failures faults"
  exit 1
}
puts "views_read_lef: done"
