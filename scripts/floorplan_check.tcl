# Floorplan and settings check

set level $::env(LEVEL)
set odb_file $::env(ODB)
set settings_file $::env(SETTINGS)
set limits_file $::env(LIMITS)
set final [expr {[info exists ::env(FINAL)] && $::env(FINAL)}]

set failures 0
set skipped 0

proc result {name status figure} {
  global failures skipped level
  if {$status eq "FAIL"} {
    incr failures
  } elseif {$status eq "SKIP"} {
    incr skipped
  }
  puts [format "floorplan_check: %-12s %-22s %-4s %s" $level $name $status $figure]
}

proc verdict {condition} {
  return [expr {$condition ? "PASS" : "FAIL"}]
}

# Targets of the specification
# Widths are estimates that the first synthesis redoes, so they get a wide
# band. Heights follow from the SRAM columns and the row grid.
set targets {
  sav_slice   {width 157 height 95 utilization 54 top_layer M6 chains 2}
  sav_confirm {width 94 height 179 utilization 53 top_layer M6 chains 2}
  sav_top     {width 460 height 205 aspect 2.2 top_layer M7 chains 16}
}
if {![dict exists $targets $level]} {
  puts "floorplan_check: FAIL: unknown level $level"
  exit 2
}
set target [dict get $targets $level]
set width_band 0.15
set height_band 1.5
set aspect_band 0.1
set sram_halo_target 1.0
set sensor_keepout 3.0
set channel_limit 12.0

# Utilization band
# The targets hold on the routed database, which adds the clock tree and
# repair, so placement is held to the target plus 2 points and only shows
# whether the core is grossly too small. A final database must lie within
# its band. Nothing is allowed above the target, since the growth allowance
# already covers the tree and repair. Two points are allowed below it, since
# one step of the 0.432 um width grid is worth 0.4 points in a slice and 0.9
# in the confirm, and the growth from synthesis is an estimate. Further
# below, the core is larger than its cells need.
set placement_margin 2.0
set final_above 0.0
set final_below 2.0

# Keep slice pins within two fifths of the edge from the crossing corner
set pin_reach 36.0

# Channels and strips of the top, in um
set top_gaps {vertical_channel 12 horizontal_channel 12 confirm_channel 12 south_channel 12 west_strip 20 east_strip 8}
set gap_band 1.5

# Read the database and the flow's settings
if {![file exists $odb_file]} {
  puts "floorplan_check: FAIL: no database $odb_file"
  exit 2
}
read_db $odb_file
set tech [ord::get_db_tech]
set block [ord::get_db_block]
puts "floorplan_check: $level database $odb_file[expr {$final ? ", final" : ""}]"

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Source the settings and keep what they set apart from this script's names
set flow_settings [dict create]
if {[file exists $settings_file]} {
  set saved [dict create]
  foreach name [info globals] {
    if {[array exists ::$name] || ![info exists ::$name] || $name eq "flow_settings"} continue
    dict set saved $name [set ::$name]
  }
  if {[catch {source $settings_file} message]} {
    result settings FAIL "the settings do not load: $message"
  }
  foreach name [info globals] {
    if {[array exists ::$name] || ![info exists ::$name] || $name in {saved flow_settings}} continue
    if {![dict exists $saved $name] || [dict get $saved $name] ne [set ::$name]} {
      dict set flow_settings $name [set ::$name]
    }
  }
  dict for {name value} $saved {
    set ::$name $value
  }
  puts "floorplan_check: $level settings $settings_file"
} else {
  result settings FAIL "no settings file $settings_file"
}
proc setting {name} {
  global flow_settings
  if {[dict exists $flow_settings $name]} {
    return [dict get $flow_settings $name]
  }
  return ""
}

# Read the signoff configuration's routing layers
set limits_top_layer ""
set limits_supply_layer ""
if {[file exists $limits_file]} {
  set section ""
  set stream [open $limits_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
    if {$section ne "routing"} continue
    regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> limits_top_layer
    regexp {^\s*top_supply_layer\s*=\s*"([^"]+)"} $line -> limits_supply_layer
  }
  close $stream
} else {
  result routing_settings FAIL "no signoff limits file $limits_file"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height_um [um [$die dy]]

# Sort the instances
set srams {}
set partitions {}
set sensors {}
set cells {}
set placed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    lappend cells $inst
    if {[$inst isPlaced]} {
      lappend placed_cells $inst
    }
  } elseif {[string match fakeram* [$master getName]] || [string match fakeregfile* [$master getName]]} {
    lappend srams $inst
  } elseif {[$master getName] eq "thermal_sensor"} {
    lappend sensors $inst
  } else {
    lappend partitions $inst
  }
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Check the outline
set height_target [dict get $target height]
set width_target [dict get $target width]
set width_ok [expr {abs($die_width - $width_target) <= $width_band * $width_target}]
set height_ok [expr {abs($die_height_um - $height_target) <= $height_band}]
result outline [verdict [expr {$width_ok && $height_ok}]] [format \
  "die %.3f x %.3f um, specification about %g x %g (width within %g%%, height within %g um)" \
  $die_width $die_height_um $width_target $height_target [expr {100 * $width_band}] $height_band]
if {[dict exists $target aspect]} {
  set aspect [expr {$die_width / $die_height_um}]
  result aspect [verdict [expr {abs($aspect - [dict get $target aspect]) <= $aspect_band}]] [format \
    "%.2f:1, specification %g:1 within %g" $aspect [dict get $target aspect] $aspect_band]
}
if {[setting die_height] ne ""} {
  result settings_height [verdict [expr {abs([setting die_height] - $height_target) <= $height_band}]] \
    "die_height [setting die_height] um in the settings"
}

# Check the utilization
# Standard cells include taps, ties, tree and repair buffers. Fill and decap
# (LEF class CORE SPACER) are left out. Each macro takes its outline and halo,
# clipped to the core.
proc clipped_area {box halo} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  return [expr {max($x1 - $x0, 0) * max($y1 - $y0, 0) / 1e6}]
}
set cell_area 0.0
set fill_count 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set halo_dbu [ord::microns_to_dbu $sram_halo_target]
set blocked 0.0
foreach inst [concat $srams $partitions] {
  set blocked [expr {$blocked + [clipped_area [$inst getBBox] $halo_dbu]}]
}
foreach inst $sensors {
  set blocked [expr {$blocked + [clipped_area [$inst getBBox] [ord::microns_to_dbu $sensor_keepout]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $blocked}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  set areas [format "cells %.0f um2 over %.0f um2, %d fill cells left out" $cell_area $free_area $fill_count]
  if {$final} {
    set low [expr {$goal - $final_below}]
    set high [expr {$goal + $final_above}]
    set side [expr {$utilization > $high ? "above" : ($utilization < $low ? "below" : "within")}]
    result utilization [verdict [expr {$side eq "within"}]] [format \
      "target %g%%, measured %.1f%%, margin %+.1f points, %s the band of %g%% to %g%% (%s)" \
      $goal $utilization [expr {$utilization - $goal}] $side $low $high $areas]
  } else {
    set limit [expr {$goal + $placement_margin}]
    result utilization [verdict [expr {$utilization <= $limit}]] [format \
      "%.1f%% (%s), at most %.0f%% at placement, target %g%% routed" $utilization $areas $limit $goal]
  }
  if {[setting utilization] ne ""} {
    result settings_util [verdict [expr {abs(100.0 * [setting utilization] - [dict get $target utilization]) < 0.01}]] \
      "utilization [setting utilization] in the settings"
  } else {
    result settings_util FAIL "the settings name no utilization"
  }
} else {
  result utilization PASS [format "%.1f%% (cells %.0f um2 over %.0f um2, %d fill cells left out), no target at this level" \
    $utilization $cell_area $free_area $fill_count]
}

# Find the edge that a macro's signal pins stand on
proc pin_edge {inst} {
  set box [$inst getBBox]
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set distances [dict create \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr counts $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Find the nearest macro beyond one edge of another
# A macro in the same row wins; otherwise the nearest one in any row, which
# finds the column across a channel whose place on this row is spare.
proc facing_macro {inst edge macros} {
  set box [$inst getBBox]
  set best ""
  set best_key {}
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    switch $edge {
      east {set gap [expr {[$other_box xMin] - [$box xMax]}]; set overlap [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]}
      west {set gap [expr {[$box xMin] - [$other_box xMax]}]; set overlap [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]}
      north {set gap [expr {[$other_box yMin] - [$box yMax]}]; set overlap [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]}
      south {set gap [expr {[$box yMin] - [$other_box yMax]}]; set overlap [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]}
    }
    if {$gap < 0} continue
    set key [list [expr {!$overlap}] $gap]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $other
      set best_key $key
    }
  }
  return [list $best [lindex $best_key 1]]
}

proc edge_gap {inst edge} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  switch $edge {
    east {return [expr {[$core xMax] - [$box xMax]}]}
    west {return [expr {[$box xMin] - [$core xMin]}]}
    north {return [expr {[$core yMax] - [$box yMax]}]}
    south {return [expr {[$box yMin] - [$core yMin]}]}
  }
}

set opposite {west east east west north south south north}

# Check each SRAM's orientation and the channel that its pins face
# Mirrored pairs face each other across a channel of at most 12 um. Only the
# slice's fifth column may face the logic, along the edge with the slice's
# pins. At the top the register file faces the rest of the west strip.
set level_pin_edge [dict get {sav_slice east sav_confirm none sav_top none} $level]
set bad_macros {}
set channels {}
set strips {}
set logic_facing 0
foreach inst $srams {
  set name [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  set edge [pin_edge $inst]
  lassign [facing_macro $inst $edge [concat $srams $partitions]] other gap
  if {$orient ni {R0 MY MX R180}} {
    lappend bad_macros "$name is turned ($orient)"
  } elseif {$other ne "" && [$other getMaster] ne [$inst getMaster] && [um $gap] <= $channel_limit + 1e-6} {
    lappend strips [format "%s faces %s across %.2f um" $name [$other getName] [um $gap]]
  } elseif {$other ne "" && [$other getMaster] eq [$inst getMaster]} {
    set gap_um [um $gap]
    set other_edge [pin_edge $other]
    if {$other_edge ne [dict get $opposite $edge]} {
      lappend bad_macros [format "%s (%s) faces the back of %s" $name $orient [string map {\\ {}} [$other getName]]]
    } elseif {$gap_um > $channel_limit + 1e-6} {
      lappend bad_macros [format "%s (%s) faces a %.2f um channel" $name $orient $gap_um]
    } else {
      lappend channels $gap_um
    }
  } elseif {$other eq "" && $edge eq $level_pin_edge} {
    incr logic_facing
  } elseif {$other ne ""} {
    lappend bad_macros [format "%s (%s) faces %s across %.2f um" $name $orient [$other getName] [um $gap]]
  } else {
    lappend bad_macros [format "%s (%s) faces the %s edge at %.2f um" $name $orient $edge [um [edge_gap $inst $edge]]]
  }
}
if {[llength $srams] > 0} {
  set channel_text [expr {[llength $channels] ? [format "channels %.2f to %.2f um" \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]] : "no channel"}]
  set figure [format "%d SRAMs, %d in mirrored pairs (%s), %d facing the logic" \
    [llength $srams] [llength $channels] $channel_text $logic_facing]
  if {[llength $strips]} {
    append figure ", [join $strips {, }]"
  }
  result macro_orient [verdict [expr {[llength $bad_macros] == 0}]] $figure
  foreach problem $bad_macros {
    puts "floorplan_check:   $problem"
  }
} else {
  result macro_orient FAIL "no SRAM in the database"
}
foreach name {pin_channel max_channel} {
  if {[setting $name] ne ""} {
    result settings_channel [verdict [expr {[setting $name] <= $channel_limit}]] "$name [setting $name] um in the settings"
  }
}
if {[setting sram_halo] ne ""} {
  result settings_halo [verdict [expr {abs([setting sram_halo] - $sram_halo_target) < 1e-6}]] "sram_halo [setting sram_halo] um in the settings"
}

# Check the partitions, sensor and strips of the top
if {$level eq "sav_top"} {
  set orientations {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
  set wrong {}
  foreach {name orient} $orientations {
    if {[catch {find_inst $name} inst]} {
      lappend wrong "$name missing"
    } elseif {[$inst getOrient] ne $orient} {
      lappend wrong "$name [$inst getOrient], not $orient"
    }
  }
  result partition_orient [verdict [expr {[llength $wrong] == 0}]] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "u_slice0 R0, u_slice1 MY, u_slice2 MX, u_slice3 R180"}]
  if {[llength $wrong] == 0 && ![catch {find_inst u_confirm} confirm]} {
    set s0 [[find_inst u_slice0] getBBox]
    set s1 [[find_inst u_slice1] getBBox]
    set s2 [[find_inst u_slice2] getBBox]
    set s3 [[find_inst u_slice3] getBBox]
    set c [$confirm getBBox]
    set gaps [dict create \
      vertical_channel [um [expr {min([$s1 xMin], [$s3 xMin]) - max([$s0 xMax], [$s2 xMax])}]] \
      horizontal_channel [um [expr {min([$s0 yMin], [$s1 yMin]) - max([$s2 yMax], [$s3 yMax])}]] \
      confirm_channel [um [expr {[$c xMin] - max([$s1 xMax], [$s3 xMax])}]] \
      south_channel [um [expr {[$c yMin] - [$die yMin]}]] \
      west_strip [um [expr {min([$s0 xMin], [$s2 xMin]) - [$die xMin]}]] \
      east_strip [um [expr {[$die xMax] - [$c xMax]}]]]
    set text {}
    set ok 1
    dict for {name width} $gaps {
      lappend text [format "%s %.2f" $name $width]
      if {abs($width - [dict get $top_gaps $name]) > $gap_band} {
        set ok 0
      }
    }
    result channels [verdict $ok] "[join $text {, }] um, specification $top_gaps within $gap_band um"

    # Stand the sensor in the horizontal channel at the crossing
    if {[llength $sensors] != 1} {
      result sensor FAIL "[llength $sensors] thermal_sensor instances"
    } else {
      set box [[lindex $sensors 0] getBBox]
      set crossing_x [expr {(max([$s0 xMax], [$s2 xMax]) + min([$s1 xMin], [$s3 xMin])) / 2.0}]
      set offset [um [expr {round(([$box xMin] + [$box xMax]) / 2.0 - $crossing_x)}]]
      set inside [expr {[$box yMin] >= max([$s2 yMax], [$s3 yMax]) && [$box yMax] <= min([$s0 yMin], [$s1 yMin])}]
      result sensor [verdict [expr {$inside && abs($offset) <= 1.0}]] \
        [format "centre %.2f um from the crossing, %s the horizontal channel" $offset [expr {$inside ? "inside" : "outside"}]]
    }
    set west_edge [expr {min([$s0 xMin], [$s2 xMin])}]
    foreach inst $srams {
      set box [$inst getBBox]
      result regfile_place [verdict [expr {[$box xMax] <= $west_edge}]] \
        [format "%s at x %.2f to %.2f um, west strip ends at %.2f" [$inst getName] [um [$box xMin]] [um [$box xMax]] [um $west_edge]]
    }
  } else {
    result channels FAIL "partitions are missing or turned, channels not measured"
  }
}

# Check the halos: no cell within 1 um of an SRAM or 3 um of the sensor
proc cells_near {cells box reach} {
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  return [cells_in $cells [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}
proc cells_in {cells x0 y0 x1 y1} {
  set found {}
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set intruders {}
if {[llength $placed_cells] < [llength $cells]} {
  puts "floorplan_check:   [expr {[llength $cells] - [llength $placed_cells]}] of [llength $cells] cells are not placed and are left out of the halos"
}
foreach inst $srams {
  foreach name [cells_near $placed_cells [$inst getBBox] $halo_dbu] {
    lappend intruders "$name by [string map {\\ {}} [$inst getName]]"
  }
}
result sram_halo [verdict [expr {[llength $intruders] == 0}]] \
  [format "%d cells within %g um of %d SRAMs" [llength $intruders] $sram_halo_target [llength $srams]]
foreach line [lrange $intruders 0 9] {
  puts "floorplan_check:   $line"
}
if {$level eq "sav_top"} {
  set intruders {}
  foreach inst $sensors {
    set intruders [concat $intruders [cells_near $placed_cells [$inst getBBox] [ord::microns_to_dbu $sensor_keepout]]]
  }
  result sensor_keepout [verdict [expr {[llength $sensors] == 1 && [llength $intruders] == 0}]] \
    [format "%d cells within %g um of the sensor" [llength $intruders] $sensor_keepout]
  foreach line [lrange $intruders 0 9] {
    puts "floorplan_check:   $line"
  }
}

# Keep the slice's corner at the crossing free of cells
# The 14 x 10 um sensor stands at the crossing, 1 um past each side of the
# 12 um vertical channel and 1 um clear of each slice row, so its 3 um
# keep-out takes 4 um from the slice's pin edge and 2 um from its channel
# edge. The master's pins are on the east edge near its south end, so its
# south-east corner is the one at the crossing.
if {$level eq "sav_slice"} {
  set reach_x [ord::microns_to_dbu [expr {$sensor_keepout + (14.0 - 12.0) / 2}]]
  set reach_y [ord::microns_to_dbu [expr {$sensor_keepout - (12.0 - 10.0) / 2}]]
  set found [cells_in $placed_cells [expr {[$die xMax] - $reach_x}] [$die yMin] [$die xMax] [expr {[$die yMin] + $reach_y}]]
  result crossing_band [verdict [expr {[llength $found] == 0}]] \
    [format "%d cells in the %.0f x %.0f um band at the south-east corner" [llength $found] [um $reach_x] [um $reach_y]]
  foreach line [lrange $found 0 9] {
    puts "floorplan_check:   $line"
  }
}

# Find the die edge that a port's pin stands on
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges [list west [$box yMin] [$box yMax]]
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges [list east [$box yMin] [$box yMax]]
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges [list south [$box xMin] [$box xMax]]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges [list north [$box xMin] [$box xMax]]
      } else {
        lappend edges [list inside 0 0]
      }
    }
  }
  return $edges
}

# Check the pin sides
# Each rule gives a pattern, an edge and the span along that edge in um.
set reach_dbu [ord::microns_to_dbu $pin_reach]
switch $level {
  sav_slice {
    set rules [list [list * east [$die yMin] [expr {[$die yMin] + $reach_dbu}] "east, within $pin_reach um of the crossing corner"]]
  }
  sav_confirm {
    set south_top [$core yMin]
    set north_bottom [$core yMax]
    foreach inst $srams {
      set box [$inst getBBox]
      if {[$box yMin] < [$die yCenter]} {
        set south_top [expr {max($south_top, [$box yMax])}]
      } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
      }
    }
    set rules [list \
      [list request_* west $south_top $north_bottom [format "west, between the SRAM rows (%.2f to %.2f um)" [um $south_top] [um $north_bottom]]] \
      [list {response_valid response_code* response_tag*} east [$die yMin] [$die yMax] "east"]]
  }
  sav_top {
    set west_strip [ord::microns_to_dbu [dict get $top_gaps west_strip]]
    set channel_x0 [$die xMin]
    set channel_x1 [$die xMax]
    set s3_x0 [$die xMin]
    set s3_x1 [$die xMax]
    if {![catch {list [find_inst u_slice0] [find_inst u_slice1] [find_inst u_slice2] [find_inst u_slice3]} slices]} {
      lassign $slices s0 s1 s2 s3
      set west_strip [expr {min([[$s0 getBBox] xMin], [[$s2 getBBox] xMin])}]
      set channel_x0 [expr {max([[$s0 getBBox] xMax], [[$s2 getBBox] xMax])}]
      set channel_x1 [expr {min([[$s1 getBBox] xMin], [[$s3 getBBox] xMin])}]
      set s3_x0 [[$s3 getBBox] xMin]
      set s3_x1 [[$s3 getBBox] xMax]
    } else {
      result pins FAIL "partitions missing, spans along the edges not known"
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set clk_reach [expr {[$die dx] / 10}]
    set rules [list \
      [list pkt_* west [$die yMin] [$die yMax] "west"] \
      [list verdict_* east [$die yMin] [$die yMax] "east"] \
      [list ring_* north [$die xMin] $west_strip "north, above the west strip"] \
      [list alarm north $channel_x0 $channel_x1 "north, at the vertical channel"] \
      [list clk south [expr {max($s3_x0, $middle - $clk_reach)}] [expr {min($s3_x1, $middle + $clk_reach)}] "south, middle, under u_slice3"] \
      [list {rst_n scan_*} south [$die xMin] [$die xMax] "south"]]
  }
}
set checked {}
foreach rule $rules {
  lassign $rule patterns edge low high text
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || $name in $checked} continue
    lappend checked $name
    incr count
    set places [port_edge $bterm]
    if {[llength $places] == 0} {
      lappend wrong "$name unplaced"
    }
    foreach place $places {
      lassign $place where from to
      if {$where ne $edge || $from < $low || $to > $high} {
        lappend wrong [format "%s on the %s edge at %.2f um" $name $where [um $from]]
      }
    }
  }
  result pins [verdict [expr {$count > 0 && [llength $wrong] == 0}]] \
    [format "%s: %d ports, %s%s" $patterns $count $text [expr {[llength $wrong] ? ", [llength $wrong] wrong: [join [lrange $wrong 0 5] {, }]" : ""}]]
}
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $checked && [$bterm getSigType] ni {POWER GROUND}} {
    lappend others "[$bterm getName] [lindex [port_edge $bterm] 0 0]"
  }
}
if {[llength $others]} {
  puts "floorplan_check:   no side specified: [join $others {, }]"
}

# Check the routing layers
# The signoff configuration, the flow's settings and the database all name a
# top layer; every one that is set must be the specification's.
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set sources {}
set ok 1
if {$limits_top_layer ne ""} {
  lappend sources "signoff top_layer $limits_top_layer"
  if {$limits_top_layer ne $top_layer} {set ok 0}
} else {
  lappend sources "signoff limits name no top_layer"
  set ok 0
}
if {$limits_supply_layer ne ""} {
  lappend sources "top_supply_layer $limits_supply_layer"
  if {$limits_supply_layer ne $top_layer} {set ok 0}
}
dict for {name value} $flow_settings {
  if {[regexp {^(max_routing_layer|top_routing_layer|routing_top_layer|top_layer)$} $name]} {
    lappend sources "settings $name $value"
    if {$value ne $top_layer} {set ok 0}
  }
}
set highest_level 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set highest_level [expr {max($highest_level, [$layer getRoutingLevel])}]
  }
}
set block_level [$block getMaxRoutingLayer]
if {$block_level > 0 && $block_level < $highest_level} {
  lappend sources "database M$block_level"
  if {$block_level != $top_level} {set ok 0}
} else {
  lappend sources "database routing layers not limited yet"
}
result routing_settings [verdict $ok] "[join $sources {, }]; specification $top_layer"

# Look for anything routed above the top layer
proc level_of {layer} {
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  return [$layer getRoutingLevel]
}
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[level_of [$box getTechLayer]] > $top_level} {
        lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      dict incr supply_layers [$layer getName]
      if {[level_of $layer] > $top_level} {
        lappend above "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      if {[level_of [$decoder getLayer]] > $top_level} {
        lappend above "[$net getName] on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
result routing_above [verdict [expr {[llength $above] == 0}]] [format \
  "%d shapes above %s (supply straps on %s, %d signal nets with wires)" \
  [llength $above] $top_layer [expr {[dict size $supply_layers] ? [join [lsort [dict keys $supply_layers]] " "] : "none"}] $routed]
foreach line [lrange $above 0 9] {
  puts "floorplan_check:   $line"
}

# Keep the top's own straps below M7 off the partitions
if {$level eq "sav_top"} {
  set over 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [level_of [$wire getTechLayer]] >= $top_level} continue
        foreach inst $partitions {
          set box [$inst getBBox]
          if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
            incr over
            break
          }
        }
      }
    }
  }
  result partition_cover [verdict [expr {$over == 0}]] "$over top straps below $top_layer over a partition"
}

# Trace the scan chains
# The flow ties each scan flop's SI to its own output until the chains are
# stitched, so a chain exists once any SI is driven from elsewhere.
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the scan sinks of a net through buffers: SI pins, partition scan
# inputs and scan_out ports
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list partition $inst $pin]
      } elseif {[is_buffer $master]} {
        lappend pending [[output_iterm $inst] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
  }
  return $sinks
}

# Trace a clock pin back to its port through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer [$inst getMaster]]} {
      set net [[input_iterm $inst] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Find the cell that drives a net through buffers
proc source_inst {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getMaster]]} {
      return $driver
    }
    set net [[input_iterm $driver] getNet]
  }
  return NULL
}

# Trace an SE pin back to scan_en through the enable's repair buffers
# Repair chains the enable through up to about 70 buffers at the top (run
# make-signoff-5), so the walk is bounded only against a loop.
proc on_enable {iterm} {
  global enable_net
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 4096 && $net ne "NULL"} {incr step} {
    if {$net eq $enable_net} {
      return 1
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[input_iterm $driver] getNet]
  }
  return 0
}

set scan_flops {}
set plain_flops 0
set stitched 0
set off_enable 0
set enable_net [$block findNet scan_en]
foreach inst $cells {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      incr plain_flops
    }
    continue
  }
  lappend scan_flops $inst
  if {[source_inst [$si getNet]] ne $inst} {
    incr stitched
  }
  if {![on_enable [$inst findITerm SE]]} {
    incr off_enable
  }
}
foreach inst $cells {
  if {[string match ICG* [[$inst getMaster] getName]] && ![on_enable [$inst findITerm SE]]} {
    incr off_enable
  }
}
result scan_enable [verdict [expr {[llength $scan_flops] > 0 && $plain_flops == 0 && $off_enable == 0}]] \
  "[llength $scan_flops] scan flops, $plain_flops flops or latches without scan, $off_enable scan flops or clock gates with SE off scan_en"

set chain_count [dict get $target chains]
if {$stitched == 0} {
  result scan_chains SKIP "not stitched yet: every SI is tied to its own flop's output, no chain to count"
} else {
  set domains [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    dict set domains $chain clk
  }
  if {$level eq "sav_top"} {
    dict set domains 15 ring_clk
  }
  set problems {}
  set chains {}
  set on_chain {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set length 0
    set roots {}
    set last ""
    set sinks [scan_sinks [$bterm getNet]]
    set end ""
    while {$end eq ""} {
      if {[llength $sinks] != 1} {
        set end "[llength $sinks] scan sinks after [expr {$last eq {} ? [$bterm getName] : $last}]"
        break
      }
      lassign [lindex $sinks 0] kind item pin
      switch $kind {
        port {
          set end $item
        }
        partition {
          regexp {\[(\d+)\]} $pin -> sub
          set next [$item findITerm "scan_out\[$sub\]"]
          if {$next eq "NULL"} {
            set end "no scan_out\[$sub\] on [$item getName]"
            break
          }
          lappend roots clk
          set last "[$item getName]/scan_out\[$sub\]"
          set sinks [scan_sinks [$next getNet]]
        }
        flop {
          if {$item in $on_chain} {
            set end "loop at [$item getName]"
            break
          }
          lappend on_chain $item
          incr length
          set root [clock_root [$item findITerm CLK]]
          if {$root ni $roots} {
            lappend roots $root
          }
          set last [$item getName]
          set sinks [scan_sinks [[output_iterm $item] getNet]]
        }
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at $end"
    } elseif {$roots ne [list [dict get $domains $index]]} {
      lappend problems "chain $index has clocks $roots, specified [dict get $domains $index]"
    } elseif {[string match "*first_stage*" $last]} {
      lappend problems "chain $index ends on the synchronizer stage $last"
    }
    lappend chains "$index:$length"
  }
  set left_out [expr {[llength $scan_flops] - [llength $on_chain]}]
  if {$left_out > 0} {
    lappend problems "$left_out scan flops on no chain"
  }
  set ok [expr {[llength $chains] == $chain_count && [llength $problems] == 0}]
  result scan_chains [verdict $ok] [format "%d chains (specification %d), lengths %s" \
    [llength $chains] $chain_count [join [lsort -dictionary $chains] " "]]
  foreach line [lrange $problems 0 9] {
    puts "floorplan_check:   $line"
  }
}

if {$failures} {
  puts "floorplan_check: $level FAIL ($failures checks failed, $skipped skipped)"
  exit 1
}
puts "floorplan_check: $level PASS ($skipped skipped)"
exit 0
