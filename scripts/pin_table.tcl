# Pin table by edge and layer

# Read the database that ODB names
set odb build/sav_top/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
if {![file readable $odb]} {
  puts "pin_table: ERROR: cannot read $odb"
  exit 1
}
puts "pin_table: reading $odb"
read_db $odb

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "pin_table: ERROR: $odb holds no block"
  exit 1
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Name the group of a port
# Clock and reset ports stand alone, since they share prefixes with the buses.
proc port_group {name} {
  if {$name in {clk ring_clk rst_n ring_rst_n alarm}} {
    return $name
  }
  foreach prefix {pkt_ verdict_ ring_ scan_} {
    if {[string match "$prefix*" $name]} {
      return "${prefix}*"
    }
  }
  return [regsub {\[[0-9]+\]$} $name ""]
}

# Find the die edge that a pin box touches
proc box_edge {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die_box die_x0 die_y0 die_x1 die_y1
  if {$x0 == $die_x0} { return west }
  if {$x1 == $die_x1} { return east }
  if {$y0 == $die_y0} { return south }
  if {$y1 == $die_y1} { return north }
  return inside
}

# Collect every pin shape by group, edge and layer
set rows [dict create]
set supply [dict create]
set errors 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts "pin_table: ERROR: port $name has no pin"
    incr errors
    continue
  }
  if {$type in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        dict lappend supply [list $name [[$box getTechLayer] getName]] [$box xMin]
      }
    }
    continue
  }
  set group [port_group $name]
  set keys {}
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set edge [box_edge $coords]
      if {$edge eq "inside"} {
        puts "pin_table: ERROR: a pin shape of $name touches no edge"
        incr errors
      }
      set key [list $group $edge $layer]
      if {$edge in {west east}} {
        set low [lindex $coords 1]
        set high [lindex $coords 3]
      } else {
        set low [lindex $coords 0]
        set high [lindex $coords 2]
      }
      if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] count span_low span_high
        set span_low [expr {min($span_low, $low)}]
        set span_high [expr {max($span_high, $high)}]
      } else {
        set count 0
        set span_low $low
        set span_high $high
      }
      if {$key ni $keys} {
        incr count
        lappend keys $key
      }
      dict set rows $key [list $count $span_low $span_high]
    }
  }
}

# Print the signal pins
puts [format "pin_table: die %.3f x %.3f um" \
  [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]] \
  [ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]]]
puts [format "%-12s %-6s %-6s %10s %10s %10s %6s" Group Edge Layer "From (um)" "To (um)" "Span (um)" Pins]
foreach key [lsort -command {apply {{a b} {
  set edges {west east north south inside}
  set by_edge [expr {[lsearch $edges [lindex $a 1]] - [lsearch $edges [lindex $b 1]]}]
  if {$by_edge != 0} { return $by_edge }
  return [string compare [join $a] [join $b]]
}}} [dict keys $rows]] {
  lassign $key group edge layer
  lassign [dict get $rows $key] count low high
  set from [ord::dbu_to_microns $low]
  set to [ord::dbu_to_microns $high]
  puts [format "%-12s %-6s %-6s %10.3f %10.3f %10.3f %6d" $group $edge $layer $from $to [expr {$to - $from}] $count]
}

# Print the supply pins
foreach key [lsort [dict keys $supply]] {
  lassign $key net layer
  set xs [lsort -integer [dict get $supply $key]]
  puts [format "pin_table: supply %s on %s, %d shapes, x %.3f to %.3f um" $net $layer \
    [llength $xs] [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [lindex $xs end]]]
}

if {$errors > 0} {
  puts "pin_table: ERROR: $errors pins could not be placed in the table"
  exit 1
}
puts "pin_table: done, [llength [$block getBTerms]] ports"
