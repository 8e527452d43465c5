# Top global route and repair
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/4_cts.odb

# Let the interface enable flops move again
# Placement holds them in their rows. Held here too, a flop that repair
# upsized overlapped a held clock delay buffer, and legalization could move
# neither (DPL-0033, first try of run make-signoff-3).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_enable\.g_group\\?\[\d+\\?\]\.word} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "SUMMARY $level global_route $released interface enable flops released"
source $platform/setRC.tcl
# The clock nets keep the placement's estimate here (see below), as the tree
# stage estimated them.
set_wire_rc -clock {*}$clock_wire_rc
set_dont_use $dont_use
# M7 over the partitions
# The router blocks the highest layer of its range over a block whose layers
# below are obstructed, so with M7 on top it counted M7 over the channels
# only (434,187 M7 resources, run grt-m7-top), and the clock's port wire could
# not run north over the south-east slice as the plan has it. M8 joins the
# range with no capacity, so that M7 counts over the partitions (1,243,851),
# and a check below keeps every route off M8. The detailed route stops at M7.
set_routing_layers -signal M2-$route_guard_layer -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $route_guard_layer 1.0
puts "SUMMARY $level global_route [block_partition_edges] M7 obstructions along the partitions' east and west edges"

# Read the constraints against the placed tree
# The router takes its clock nets from the timer, which puts them on M4 to M6.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Route and count the overflowing tiles
# Congestion is allowed here so that its tiles are written out and counted,
# and the detailed route stage refuses a design with any.
set congestion $level_dir/congestion.rpt
file delete -force $congestion
pin_access
# The router's 50 overflow passes reroute round the channels. While the
# clock's port wire ran along the south edge, they sent it round the confirm
# and the top's registers saw the clock about 170 ps late (run grt-edge-top).
# Five passes left 8,833 regions over (run grt-it5-top), which the detailed
# route refuses.

# Route the clock alone first
# The router's overflow passes reroute the clock's nets round the congestion
# together with the data. The slices' shared branch, which has to turn the
# crossing's corners to reach their pins in the vertical channel, was routed
# 824 um for about 130 um, and the slices' pins saw the clock about 295 ps
# late (run route-port-top). Routed alone, it takes 119 um (run grt-clkfirst-
# probe). The router skips special nets, so the data nets are made special
# while the clock is routed, and each clock net's guides are kept.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  $net setSpecial
  lappend held $net
}
global_route -allow_congestion
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets $net
  }
}
# Routed length of each net, from its guides: each guide that runs along a
# layer counts its length less the one tile where it starts.
proc routed_lengths {nets} {
  set lengths {}
  foreach net $nets {
    set length 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne [[$guide getViaLayer] getName]} continue
      set box [$guide getBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      incr length [expr {max($width, $height) - min($width, $height)}]
    }
    dict set lengths [$net getName] [ord::dbu_to_microns $length]
  }
  return $lengths
}
set alone_lengths [routed_lengths $clock_nets]
set alone_guides {}
foreach net $clock_nets {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set alone_guides [$net getName] $guides
}
foreach net $held {
  $net clearSpecial
}
puts "SUMMARY $level global_route clock alone [llength $clock_nets] nets, [format %.0f [tcl::mathop::+ {*}[dict values $alone_lengths]]] um"

# Route everything
global_route -allow_congestion -congestion_report_file $congestion -verbose
proc count_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type:} $text]
  if {!$count && [string trim $text] ne ""} {
    error "cannot read the congestion report $file"
  }
  return $count
}
puts "SUMMARY $level global_route overflow [count_overflow $congestion] regions"

# Time the routed estimate
# The clock's detailed route follows the guides of its own route (see the
# end of this stage), so its nets keep the placement's estimate, which the
# tree was built against. The data nets take the global route's parasitics,
# written out and read back over that estimate.
proc clock_spef_blocks {source clock_names} {
  set in [open $source]
  set blocks {}
  set name ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line match net]} {
      set key [string map {\\ {}} $net]
      set name [expr {[dict exists $clock_names $key] ? $key : ""}]
    }
    if {$name ne ""} {
      dict append blocks $name "$line\n"
      if {[string match {\*END*} $line]} {
        set name ""
      }
    }
  }
  close $in
  return $blocks
}
proc merge_clock_spef {source target blocks} {
  set in [open $source]
  set out [open $target w]
  set skip 0
  set replaced 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line match net]} {
      set key [string map {\\ {}} $net]
      set skip [dict exists $blocks $key]
      if {$skip} {
        puts -nonewline $out [dict get $blocks $key]
        incr replaced
      }
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  return $replaced
}
set clock_names {}
foreach net $clock_nets {
  dict set clock_names [string map {\\ {}} [$net getName]] 1
}
proc time_routed {stage} {
  global level_dir clock_names
  estimate_parasitics -placement -spef_file $level_dir/5_1_place.spef
  estimate_parasitics -global_routing -spef_file $level_dir/5_1_grt.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set blocks [clock_spef_blocks $level_dir/5_1_place_$corner.spef $clock_names]
    set replaced [merge_clock_spef $level_dir/5_1_grt_$corner.spef $level_dir/5_1_grt_data_$corner.spef $blocks]
    if {$replaced != [dict size $clock_names] || [dict size $blocks] != [dict size $clock_names]} {
      error "replaced $replaced of [dict size $clock_names] clock nets in the $corner parasitics"
    }
    read_spef -corner $corner $level_dir/5_1_grt_data_$corner.spef
  }
}
time_routed global_route
report_arrivals global_route
report_corners global_route

# Repair slew and load against the global route's parasitics
# The top's setup misses at this stage, about 2 ns on paths that detour round
# the channels, are left for the floorplan to cure. Setup repair spent more
# than 15 minutes on its first pass without a gain, so only slew, load and
# hold are repaired here. On live routed parasitics, repair reroutes every net
# that it changes at once, and each reroute swept the whole grid: it stayed on
# its first pass for over 18 minutes (runs grt-c4f-top and grt-port-top).
# Repaired on the placement's estimate instead, slew missed the detours: 1,329
# pins reached up to 5.85 ns after extraction (run signoff-top-2). Repair
# therefore reads the parasitics that the global route wrote out (read above),
# so that only the new nets are estimated, and the changed nets are rerouted
# together afterwards.
global_route -start_incremental -congestion_iterations 5
# The func constraints hold scan_en at 0, so repair would take its net for a
# constant: east-strip scan-enable pins reached 0.90 ns of slew on routed
# wires (run signoff-top-1). The case analysis is lifted for this repair.
unset_case_analysis [get_ports scan_en]
set old_names {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_names [$inst getName] 1
}
repair_design -slew_margin 20
read_constraints
# Buffers that repair puts on wires over a partition must move to a channel,
# which can be further than the default reach. Those whose wires would cross
# a partition move round it.
detailed_placement -max_displacement {2000 400}
set moved [move_round_partitions $old_names]
if {$moved} {
  detailed_placement -max_displacement {2000 400}
}
puts "SUMMARY $level global_route $moved repair buffers moved round a partition"
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion -congestion_iterations 5

# Repair hold on routed wires
# Hold repair on routed parasitics rerouted each buffer's nets at once and
# had not finished its first pass after 28 minutes (run grt-port-top). The
# routed parasitics are written out and read back over the placement's
# estimate instead, so that only the new buffers' nets are estimated, and
# the changed nets are rerouted together afterwards.
time_routed before_hold
report_corners before_hold
global_route -start_incremental -congestion_iterations 5
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_buffers
detailed_placement -max_displacement {2000 400}
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion -congestion_iterations 5
check_placement

# Give the detoured clock nets the guides of their own route
# The detailed router follows the guides, so a clock net that the overflow
# passes sent round takes the route that it had alone. Its tracks are not
# counted against the data's, so the detailed router finds room at the
# crossing. A net whose pins moved more than 2 um since is left as it is.
set full_lengths [routed_lengths $clock_nets]
set restored 0
set moved 0
foreach net $clock_nets {
  set name [$net getName]
  set alone [dict get $alone_lengths $name]
  if {[dict get $full_lengths $name] <= 1.25 * $alone + 10.0} continue
  set guides [dict get $alone_guides $name]
  set covered 1
  set margin [ord::microns_to_dbu 2.0]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set inside 0
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1
      if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set covered 0
    }
  }
  if {!$covered} {
    puts [format "%s: global route %.0f um, alone %.0f um, left as routed since its pins moved" $name \
      [dict get $full_lengths $name] $alone]
    incr moved
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $new setIsConnectedToTerm $to_term
    $new setIsJumper $jumper
  }
  puts [format "%s: global route %.0f um, alone %.0f um, guides of its own route" $name \
    [dict get $full_lengths $name] $alone]
  incr restored
}
puts "SUMMARY $level global_route clock guides of their own route on $restored nets, $moved left as routed since their pins moved"

# Check that no route uses the guard layer
set guarded 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq $route_guard_layer} {
      incr guarded
    }
  }
}
if {$guarded} {
  error "$guarded route guides lie on $route_guard_layer"
}
puts "SUMMARY $level global_route no guides on $route_guard_layer"

# Report the routed estimate
time_routed repaired
check_constraints
puts "SUMMARY $level repaired overflow [count_overflow $congestion] regions"
report_arrivals repaired
report_corners repaired
report_cells repaired
report_flavours repaired
report_utilization repaired
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
write_db $level_dir/5_1_grt.odb
