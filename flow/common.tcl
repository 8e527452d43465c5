# Kit views and shared checks

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set lib_dir $::env(LIB_DIR)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Read slow-corner Liberty
# Cells come first, so the session's units are those of the cells (ps, fF).
# The kit's output-pin timing groups are harmless and only warned about.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

set flop_tag L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Read the SDC and stop on any name that matches nothing
proc read_constraints {} {
  global level
  sta::redirect_string_begin
  set status [catch {read_sdc constraints/$level.func.sdc} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$status} {
    error "constraints: $message"
  }
  set missing [regexp -all -line {not found|no valid objects|matches nothing} $warnings]
  if {$missing} {
    error "constraints: $missing names match nothing"
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    error "check_setup is not clean"
  }
}

# Stop on a macro that overlaps another, lies off the grid or outside the core
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$die yMin]) % $track_pitch} {
      error "macro $name is off the site and M4 track grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "Macros legal: [llength $macros]"
}

# Round a distance from the core's west edge to the site grid
proc snap_to_site {x direction} {
  set site [ord::dbu_to_microns [[lindex [[ord::get_db_block] getRows] 0] getSpacing]]
  if {$direction eq "down"} {
    return [expr {floor($x / $site + 1e-6) * $site}]
  }
  return [expr {ceil($x / $site - 1e-6) * $site}]
}

# Report setup slack at the slow corner
proc report_slack {stage} {
  global level
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "SUMMARY %s %s wns %.0f ps tns %.0f ps" $level $stage $wns $tns]
}

# Restrict each group of ports to its span of an edge
# A span of "gap" is the band between the SRAM rows, which crosses the core.
proc constrain_pins {groups} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set gap_bottom [$core yMin]
  set gap_top [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      set gap_bottom [expr {max($gap_bottom, [$box yMax])}]
    } elseif {[$box yMin] >= $middle} {
      set gap_top [expr {min($gap_top, [$box yMin])}]
    }
  }
  foreach group $groups {
    lassign $group edge span patterns
    if {$span eq "gap"} {
      set span [list [ord::dbu_to_microns $gap_bottom] [ord::dbu_to_microns $gap_top]]
    }
    set names {}
    foreach port [get_ports $patterns] {
      if {[get_full_name $port] ni $names} {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge {*}$span]
  }
}

# Report cell counts by threshold-voltage flavour
proc report_flavours {stage} {
  global level
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  puts [format "SUMMARY %s %s cells %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $level $stage $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Sum the cell area and the area of the SRAMs with their halos
proc sum_areas {} {
  global sram_halo
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + ($width + 2 * $sram_halo) * ($height + 2 * $sram_halo)}]
    } else {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }
  return [list $cell_area $macro_area]
}

# Report utilization as the plan defines it
# Cells, taps and buffers count, over the core less the SRAMs and their halos.
proc report_utilization {stage} {
  global level
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  lassign [sum_areas] cell_area macro_area
  puts [format "SUMMARY %s %s die %.3f x %.3f um, cells %.0f um2, utilization %.1f%%" $level $stage \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $cell_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}
