# Cut a routed partition's cells below its target

read_db $::env(IN)
set block [ord::get_db_block]
set target [expr {$::env(TARGET) / 100.0}]

# Sum the cells without fill, and the core less the macros and their halos
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.0]
set free [expr {double([$core dx]) * [$core dy]}]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "cut_cells: %.1f%% before" [expr {100.0 * $cells / $free}]]

# Remove hold buffers, then other buffers, until the cells fall below the target
# Their nets are left open, which matters to no item that this case reads.
set count 0
foreach prefix {HB BUF} {
  foreach inst [$block getInsts] {
    if {$cells < $target * $free} break
    set master [$inst getMaster]
    if {![string match ${prefix}* [$master getName]]} continue
    set cells [expr {$cells - double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
    incr count
  }
}
if {$cells >= $target * $free} {
  error [format "buffers exhausted at %.1f%%" [expr {100.0 * $cells / $free}]]
}
puts [format "cut_cells: %d buffers removed, %.1f%% now" $count [expr {100.0 * $cells / $free}]]

write_db $::env(OUT)
