# Top macro placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [ord::dbu_to_microns [$die dy]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the partitions and macros by master
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend masters [$master getName] $inst
  }
}
foreach {name count} [list sav_slice 4 sav_confirm 1 $sensor_master 1 $regfile_master 1] {
  if {![dict exists $masters $name] || [llength [dict get $masters $name]] != $count} {
    error "expected $count instances of $name"
  }
}
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of [lindex [dict get $masters sav_slice] 0]] slice_width slice_height

# Place the slices round the crossing
# The slice rows stand between equal margins at the south and north edges,
# with the horizontal channel between them. place_macro moves a copy by up to
# half a track, so that its mirrored pins land on the top's tracks.
set slice_south [expr {($die_height - 2 * $slice_height - $horizontal_channel) / 2}]
set column_x [dict create west $west_strip east [expr {$west_strip + $slice_width + $vertical_channel}]]
set row_y [dict create south $slice_south north [expr {$slice_south + $slice_height + $horizontal_channel}]]
foreach {name row column orient} $slice_places {
  place_macro -macro_name $name -location [list [dict get $column_x $column] [dict get $row_y $row]] \
    -orientation $orient
}

# Place the confirm east of the slices, above the south channel
set confirm [lindex [dict get $masters sav_confirm] 0]
set confirm_x [expr {[dict get $column_x east] + $slice_width + $confirm_channel}]
place_macro -macro_name [$confirm getName] -location [list $confirm_x $south_channel] -orientation R0

# Place the sensor at the crossing
# Its centre is the centre of the crossing, rounded to the grid of its pins.
set sensor [lindex [dict get $masters $sensor_master] 0]
lassign [size_of $sensor] sensor_width sensor_height
set crossing_x [expr {$west_strip + $slice_width + $vertical_channel / 2}]
set crossing_y [expr {$slice_south + $slice_height + $horizontal_channel / 2}]
set sensor_x [expr {round(($crossing_x - $sensor_width / 2) / $sensor_grid) * $sensor_grid}]
set sensor_y [expr {round(($crossing_y - $sensor_height / 2) / $sensor_grid) * $sensor_grid}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact

# Place the register file at the north end of the west strip
set regfile [lindex [dict get $masters $regfile_master] 0]
lassign [size_of $regfile] regfile_width regfile_height
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set regfile_y [expr {floor(($core_top - $regfile_height) / $track + 1e-6) * $track}]
place_macro -macro_name [$regfile getName] -location [list 0 $regfile_y] -orientation $regfile_orient -exact

foreach inst [concat {*}[dict values $masters]] {
  $inst setPlacementStatus FIRM
}

# Check the macros
# Each stands inside the core and apart from the others, and every signal
# pin of a partition or macro lies on a routing track of the top.
set placed [concat {*}[dict values $masters]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
set off_track {}
foreach inst $placed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {($centre - $origin) % $step} {
      lappend off_track "[$inst getName]/[$mterm getName]"
    }
  }
}
if {[llength $off_track]} {
  error "[llength $off_track] pins off the track grid: [lrange $off_track 0 4]"
}
puts "Macros legal and pins on track: [llength $placed]"

# Keep cells a halo away from every partition and macro
# The sensor gets its wider keep-out instead. The slices' corner blockages
# complete it where it reaches into their columns and rows.
foreach inst $placed {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu [expr {$inst eq $sensor ? $sensor_keepout : $partition_halo}]]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$die xMin])}] [expr {max([$box yMin] - $halo, [$die yMin])}] \
    [expr {min([$box xMax] + $halo, [$die xMax])}] [expr {min([$box yMax] + $halo, [$die yMax])}]
}

# Cut the rows round the sensor's keep-out
# tapcell cuts rows a halo away from macros only, so it would leave rows and
# end caps inside the keep-out.
set keepout [ord::microns_to_dbu $sensor_keepout]
set sensor_box [$sensor getBBox]
set cut_bottom [expr {[$sensor_box yMin] - $keepout}]
set cut_top [expr {[$sensor_box yMax] + $keepout}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top} continue
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set west_sites [expr {([$sensor_box xMin] - $keepout - $origin_x) / $spacing}]
  set east_x [expr {$origin_x + (([$sensor_box xMax] + $keepout - $origin_x + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block ${name}_east $row_site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
}

# Insert well taps
# Rows are cut a halo away from every macro, and the taps double as end caps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$flop_tag -endcap_master TAPCELL_ASAP7_75t_$flop_tag \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 4.0

report_utilization macros
set places {}
foreach inst [lsort [concat [dict get $masters sav_slice] $confirm $sensor]] {
  set box [$inst getBBox]
  lappend places [format "%s %.3f %.3f" [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts "SUMMARY $level macros [join $places {, }]"
write_db $level_dir/2_2_macros.odb
