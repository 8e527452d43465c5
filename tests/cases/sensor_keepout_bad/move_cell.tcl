# Move one logic cell next to the sensor or into the crossing corner

read_db $::env(IN)
set block [ord::get_db_block]
set gap [expr {round($::env(GAP) * [$block getDbUnitsPerMicron])}]

# Take the first logic cell
set moved NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [$inst isPlaced]} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  error "no logic cell in $::env(IN)"
}

# Place it east of the sensor, or at the die's south-east corner
# A slice's crossing corner is its south-east one in every copy, since the
# copies are mirrored.
if {$::env(TARGET) eq "sensor"} {
  set sensor [$block findInst u_sensor]
  if {$sensor eq "NULL"} {
    error "no u_sensor"
  }
  set box [$sensor getBBox]
  set x [expr {[$box xMax] + $gap}]
  set y [$box yMin]
} else {
  set die [$block getDieArea]
  set x [expr {[$die xMax] - $gap - [[$moved getMaster] getWidth]}]
  set y [$die yMin]
}
$moved setLocation $x $y
puts [format "move_cell: %s (%s) moved to (%.3f, %.3f) um" [$moved getName] [[$moved getMaster] getName] \
  [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]

write_db $::env(OUT)
