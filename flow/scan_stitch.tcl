# Scan chain stitching
source $::env(FLOW_DIR)/common.tcl
if {$level eq "sav_top"} {
  source $::env(FLOW_DIR)/top_common.tcl
}

read_db $level_dir/4_place.odb
set block [ord::get_db_block]

# Chains that this level stitches itself, with their clocks
# The top's chains 0 to 9 pass through the partitions, whose own runs stitch them.
set own_chains [dict get {
  sav_slice   {0 clk 1 clk}
  sav_confirm {0 clk 1 clk}
  sav_top     {10 clk 11 clk 12 clk 13 clk 14 clk 15 ring_clk}
} $level]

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer [$inst getMaster]]} {
      set net [[input_iterm $inst] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the scan flops
# Every sequential cell but a clock gate or a macro must be a scan flop with
# its SI still tied to its own QN, as the floorplan stage left it. Placement
# may have buffered that net.
set flops [get_cells -filter "ref_name =~ SDFH*" *]
set flop_names [lsort [lmap cell $flops {[sta::sta_to_db_inst $cell] getName}]]
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
  if {[$inst findITerm SI] eq "NULL"} {
    lappend problems "[$inst getName] ([$master getName]) has no scan input"
  }
}
if {[llength $problems]} {
  error "[llength $problems] sequential cells without scan: [join [lrange $problems 0 4] {, }]"
}
if {[llength $flop_names] == 0} {
  error "no scan flops in $level"
}
proc source_inst {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return NULL
}
set stitched {}
foreach name $flop_names {
  set inst [$block findInst $name]
  if {[source_inst [[$inst findITerm SI] getNet]] ne $inst} {
    lappend stitched $name
  }
}
if {[llength $stitched]} {
  error "[llength $stitched] scan flops are stitched already, first [lindex $stitched 0]"
}

# Sort the flops by clock domain
set domains [dict create]
foreach {chain clock} $own_chains {
  dict set domains $clock {}
}
foreach name $flop_names {
  set inst [$block findInst $name]
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    lappend problems "$name on $root"
    continue
  }
  dict lappend domains $root $inst
}
if {[llength $problems]} {
  error "[llength $problems] scan flops on no chain clock: [join [lrange $problems 0 4] {, }]"
}

# Find the synchronizer flops
# A sav_sync instance holds first_stage and data_out. Its flops may start a
# chain or sit inside one, but never end one, so that a value that may be
# metastable never drives a scan output.
set sync_prefixes {}
foreach name $flop_names {
  if {[regexp {^(.*\.)first_stage} $name -> prefix] && $prefix ni $sync_prefixes} {
    lappend sync_prefixes $prefix
  }
}
set sync_flops [dict create]
foreach name $flop_names {
  foreach prefix $sync_prefixes {
    if {[string first $prefix $name] == 0} {
      dict set sync_flops $name 1
    }
  }
}
puts "Synchronizers: [llength $sync_prefixes], [dict size $sync_flops] flops kept off chain ends"

# Check the partition chains at the top
# Each must run from its scan_in port into a partition and back out to its
# scan_out port through buffers only.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  if {[dict exists $own_chains $chain]} continue
  set loads {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        set next [[output_iterm $inst] getNet]
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set net $next
  }
  if {[llength $loads] != 1 || ![string match "*/scan_in\\\[*\\\]" [lindex $loads 0]]} {
    error "scan_in\[$chain\] reaches [join $loads {, }], not one partition scan input"
  }
  puts "Chain $chain runs through [lindex $loads 0]"
}

# Find a port's place
proc port_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [centre [$bterm getBBox]]
}

# Order a domain's flops in a serpentine
# Bands follow the rows, about as high as the mean spacing of the flops
# over their bounding box, and run east and west in turn.
proc serpentine {insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set places [lmap inst $insts {centre [$inst getBBox]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set spacing [expr {sqrt(3.0 * $width * $height / [llength $insts])}]
  set band [expr {max(1, round($spacing / $row_height)) * $row_height}]
  set keyed {}
  foreach inst $insts place $places {
    lassign $place x y
    set index [expr {($y - [$core yMin]) / $band}]
    set key [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return [list $ordered [ord::dbu_to_microns $band]]
}

# Cut a domain's serpentine into balanced chains
# Each piece runs in the direction that brings its ends nearer to its ports,
# and the last flop that is not a synchronizer's moves to its end.
set chains [dict create]
foreach clock [dict keys $domains] {
  set indexes {}
  foreach {chain chain_clock} $own_chains {
    if {$chain_clock eq $clock} {
      lappend indexes $chain
    }
  }
  lassign [serpentine [dict get $domains $clock]] ordered band
  set count [llength $indexes]
  set total [llength $ordered]
  puts [format "Domain %s: %d flops in %d chains, bands of %.2f um" $clock $total $count $band]
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set size [expr {$total / $count + ($piece < $total % $count)}]
    set members [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size
    set chain [lindex $indexes $piece]
    set in_place [port_place "scan_in\[$chain\]"]
    set out_place [port_place "scan_out\[$chain\]"]
    set head [centre [[lindex $members 0] getBBox]]
    set tail [centre [[lindex $members end] getBBox]]
    if {[distance $in_place $tail] + [distance $head $out_place] <
        [distance $in_place $head] + [distance $tail $out_place]} {
      set members [lreverse $members]
    }
    for {set last [expr {$size - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $sync_flops [[lindex $members $last] getName]]} break
    }
    if {$last < 0} {
      error "chain $chain holds only synchronizer flops"
    }
    if {$last < $size - 1} {
      set tail [lindex $members $last]
      set members [lreplace $members $last $last]
      lappend members $tail
      puts "Chain $chain: [expr {$size - 1 - $last}] synchronizer flops moved off the end"
    }
    dict set chains $chain $members
  }
}

# Connect each chain
# The scan output port is driven through its output buffer, whose input the
# RTL tied low.
proc constant_driver {bterm} {
  set net [$bterm getNet]
  set load $bterm
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return $load
    }
    if {![is_buffer [$inst getMaster]] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return NULL
    }
    set load [input_iterm $inst]
    set net [$load getNet]
  }
  return NULL
}

set report {}
set total_wire 0.0
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  set place [port_place "scan_in\[$chain\]"]
  set wire 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set next_place [centre [$inst getBBox]]
    incr wire [distance $place $next_place]
    set place $next_place
  }
  incr wire [distance $place [port_place "scan_out\[$chain\]"]]
  set load [constant_driver $out_port]
  if {$load eq "NULL"} {
    error "scan_out\[$chain\] is not driven by a constant through buffers"
  }
  set tie_net [$load getNet]
  if {$load eq $out_port} {
    $out_port disconnect
    $out_port connect $previous
  } else {
    $load disconnect
    $load connect $previous
  }
  set tie [[net_driver $tie_net] getInst]
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set clock [dict get $own_chains $chain]
  set wire [ord::dbu_to_microns $wire]
  set total_wire [expr {$total_wire + $wire}]
  lappend report [list $chain $clock [llength $members] $wire [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Buffer the chain inputs
# The place stage buffered only ports that had loads, which the scan inputs
# had not. Without a buffer, a chain's first flop misses hold in shift mode
# from the port's minimum input delay of 0.
foreach chain [lsort -integer [dict keys $chains]] {
  set net [get_nets "scan_in\[$chain\]"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -location [lmap value [port_place "scan_in\[$chain\]"] {ord::dbu_to_microns $value}] \
    -buffer_name scan_input$chain
}
detailed_placement
check_placement

# Trace every chain from its input port
# Buffers may stand between the cells, and the partition chains of the top
# pass through a partition pin pair.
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
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list partition $inst $pin]
      } elseif {[is_buffer [$inst getMaster]]} {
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

set on_chain [dict create]
set traced {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set length 0
  set clocks {}
  set last [$bterm getName]
  set sinks [scan_sinks [$bterm getNet]]
  set end ""
  while {$end eq ""} {
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] scan loads after $last"
      break
    }
    lassign [lindex $sinks 0] kind item pin
    switch $kind {
      port {
        set end $item
      }
      partition {
        set next [$item findITerm [string map {scan_in scan_out} $pin]]
        set last "[$item getName]/[[$next getMTerm] getName]"
        set sinks [scan_sinks [$next getNet]]
      }
      flop {
        set name [$item getName]
        if {[dict exists $on_chain $name]} {
          set end "a loop at $name"
          break
        }
        dict set on_chain $name $chain
        incr length
        set root [clock_root [$item findITerm CLK]]
        if {$root ni $clocks} {
          lappend clocks $root
        }
        set last $name
        set sinks [scan_sinks [[$item findITerm QN] getNet]]
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
  } elseif {[dict exists $own_chains $chain] && $clocks ne [list [dict get $own_chains $chain]]} {
    lappend problems "chain $chain is clocked by $clocks"
  } elseif {[dict exists $sync_flops $last]} {
    lappend problems "chain $chain ends on the synchronizer flop $last"
  }
  lappend traced $chain
}
set left_out [expr {[llength $flop_names] - [dict size $on_chain]}]
if {$left_out} {
  lappend problems "$left_out scan flops on no chain"
}
if {[llength $problems]} {
  error "scan chains: [join $problems {; }]"
}

# Check the function constraints on the stitched netlist
read_constraints
if {$level eq "sav_top"} {
  check_top_constraints
} else {
  check_constraints
}

# Report the chains
set lengths [lmap item $report {lindex $item 2}]
set table [open $level_dir/scan_chains.txt w]
puts $table "# Generated by flow/scan_stitch.tcl for $level: chain, clock, length, wire (um), first flop, last flop"
foreach item $report {
  lassign $item chain clock length wire first last
  puts $table [format "%-3d %-9s %5d %8.1f %s %s" $chain $clock $length $wire $first $last]
  puts [format "Chain %2d on %-8s %5d flops, %7.1f um, %s to %s" $chain $clock $length $wire $first $last]
}
close $table
puts [format "SUMMARY %s scan %d chains traced, %d flops, lengths %s, wire %.0f um" $level \
  [llength $traced] [llength $flop_names] [join $lengths /] $total_wire]

# Buffer the scan enable
# The func constraints hold scan_en at 0, so repair takes its net for a
# constant and leaves thousands of SE pins on one port. Lift the case
# analysis for this repair alone, then restore the constraints.
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement
read_constraints
puts [format "SUMMARY %s scan enable buffered, %d cells" $level [llength [$block getInsts]]]

write_db $level_dir/4_scan.odb

# Write the netlist for the shift simulation
# Taps and other cells without logic are left out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [[[ord::get_db] findMaster $master] getType]]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $level_dir/4_scan.v
