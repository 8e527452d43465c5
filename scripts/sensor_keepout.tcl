# Thermal sensor keep-out on the final layout

set odb_file $::env(ODB)
set work $::env(WORK)
set partition_files $::env(PARTITIONS)

set failures 0
proc result {name status figure} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "sensor_keepout: %-9s %-4s %s" $name $status $figure]
}
proc finish {} {
  global failures
  if {$failures} {
    puts "sensor_keepout: FAIL ($failures items failed)"
    exit 1
  }
  puts "sensor_keepout: PASS"
  exit 0
}

set sensor_name u_sensor
set sensor_master thermal_sensor
set keepout_um 3.0
set reach_um 20.0
set listed 10

# Name the kind of a standard cell
# The flow's row-end taps (PHY_EDGE_ROW) serve as the end caps, since the
# kit has no end cap cell.
proc kind {inst master} {
  switch -glob -- [$master getType] {
    CORE_SPACER {return fill}
    ENDCAP* {return endcap}
    CORE_WELLTAP {
      return [expr {[string match PHY_EDGE_ROW* [$inst getName]] ? "endcap" : "tap"}]
    }
    default {return logic}
  }
}

# Measure every standard cell of a block against sensor boxes in its coordinates
# A cell's clearance is the larger of its gaps across and along the nearest
# edge, which is the distance that a rectangular keep-out counts. Each line
# holds the clearance, the distance between the nearest corners, the kind,
# the copy, the cell and the sensor's side, for the cells within reach.
proc measure {block boxes} {
  set reach [expr {round($::reach_um * $::dbu)}]
  set found {}
  set measured 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    incr measured
    set cell [$inst getBBox]
    set x0 [$cell xMin]
    set y0 [$cell yMin]
    set x1 [$cell xMax]
    set y1 [$cell yMax]
    foreach {copy sx0 sy0 sx1 sy1} $boxes {
      set dx [expr {max(0, $x0 - $sx1, $sx0 - $x1)}]
      set dy [expr {max(0, $y0 - $sy1, $sy0 - $y1)}]
      if {max($dx, $dy) >= $reach} continue
      if {$dx >= $dy} {
        set side [expr {$x0 >= $sx1 ? "east" : "west"}]
      } else {
        set side [expr {$y0 >= $sy1 ? "north" : "south"}]
      }
      lappend found [list [expr {max($dx, $dy)}] [expr {hypot($dx, $dy)}] [kind $inst $master] $copy [$inst getName] $side]
    }
  }
  return [list $measured $unplaced $found]
}

# Read the top and find the sensor
puts "sensor_keepout: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set sensor [$block findInst $sensor_name]
if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne $sensor_master} {
  result sensor FAIL "no instance $sensor_name of $sensor_master"
  finish
}
set box [$sensor getBBox]
set sensor_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
result sensor PASS [format "%s at (%.3f, %.3f) to (%.3f, %.3f) um, %s" $sensor_name \
  {*}[lmap value $sensor_box {um $value}] [$sensor getPlacementStatus]]

# Measure the top's own cells
lassign [measure $block [list top {*}$sensor_box]] measured unplaced cells
puts "sensor_keepout: measured $measured cells of the top"
set problems {}
if {$unplaced} {
  lappend problems "$unplaced cells of the top are not placed"
}

# Find the partitions and the sensor's box in each copy's coordinates
# A copy turned by a quarter is not handled and fails the check.
set copies [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $sensor_master} continue
  if {![dict exists $partition_files [$master getName]]} continue
  set place [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180} || [$place getDX] != $width || [$place getDY] != $height} {
    lappend problems "[$inst getName] is turned ($orient), which is not measured"
    continue
  }
  lassign $sensor_box sx0 sy0 sx1 sy1
  set xs [list [expr {$sx0 - [$place xMin]}] [expr {$sx1 - [$place xMin]}]]
  set ys [list [expr {$sy0 - [$place yMin]}] [expr {$sy1 - [$place yMin]}]]
  if {$orient in {MY R180}} {
    set xs [lmap value $xs {expr {$width - $value}}]
  }
  if {$orient in {MX R180}} {
    set ys [lmap value $ys {expr {$height - $value}}]
  }
  dict lappend copies [$master getName] [$inst getName] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Measure each partition's cells once for all its copies
dict for {master file} $partition_files {
  if {![dict exists $copies $master]} {
    lappend problems "no copy of $master in the top"
    continue
  }
  if {![file readable $file]} {
    lappend problems "cannot read $file"
    continue
  }
  puts "sensor_keepout: reading $file"
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set partition [[$database getChip] getBlock]
  set die [$partition getDieArea]
  set cell_master [[ord::get_db] findMaster $master]
  if {[$partition getName] ne $master || [$die xMin] != 0 || [$die yMin] != 0 ||
      [$die xMax] != [$cell_master getWidth] || [$die yMax] != [$cell_master getHeight] ||
      [$partition getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
    lappend problems "$file is not a layout of the $master in the top"
    continue
  }
  lassign [measure $partition [dict get $copies $master]] measured unplaced found
  puts "sensor_keepout: measured $measured cells of $master in [expr {[llength [dict get $copies $master]] / 5}] copies"
  if {$unplaced} {
    lappend problems "$unplaced cells of $master are not placed"
  }
  lappend cells {*}$found
}
if {[llength $problems]} {
  result layouts FAIL [join $problems ", "]
  finish
}
result layouts PASS "the top and [join [dict keys $copies] { and }], [llength $cells] cells within $reach_um um"

# Judge each kind by its nearest cell
set keepout [expr {round($keepout_um * $dbu)}]
set cells [lsort -real -index 0 $cells]
foreach kind {logic tap endcap fill} {
  set nearest [lsearch -inline -index 2 $cells $kind]
  if {$nearest eq ""} {
    result $kind PASS "none within $reach_um um"
    continue
  }
  set inside 0
  foreach line $cells {
    if {[lindex $line 0] >= $keepout} break
    if {[lindex $line 2] eq $kind} {
      incr inside
    }
  }
  lassign $nearest clearance distance kind copy name side
  result $kind [expr {$inside ? "FAIL" : "PASS"}] [format \
    "nearest %s/%s, %.3f um clear to the %s (%.3f um corner to corner), at least %g um, %d within it" \
    $copy $name [um $clearance] $side [um $distance] $keepout_um $inside]
}

# List the nearest cells, and the nearest of each copy
set stream [open $work/nearest.txt w]
puts $stream [format "%-10s %-8s %-6s %-8s %-9s %s" "clear (um)" "corner" side kind copy cell]
foreach line [lrange $cells 0 [expr {$listed - 1}]] {
  lassign $line clearance distance kind copy name side
  puts $stream [format "%10.3f %8.3f %-6s %-8s %-9s %s" [um $clearance] [um $distance] $side $kind $copy $name]
}
puts $stream ""
foreach copy [lsort -unique [lmap line $cells {lindex $line 3}]] {
  lassign [lsearch -inline -index 3 $cells $copy] clearance distance kind copy name side
  set line [format "%-9s nearest %s %s, %.3f um clear to the %s" $copy $kind $name [um $clearance] $side]
  puts $stream $line
  puts "sensor_keepout: $line"
}
close $stream

finish
