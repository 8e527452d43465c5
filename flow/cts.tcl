# Clock tree and repair
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/4_scan.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# Estimate clock wires on M5
# The platform's clock estimate is M2-like, about 2.7 times M5's resistance.
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock net
# The tree builder would put them on a macro tree of their own, which misses
# the flops by over 100 ps, so each SRAM gets a buffer of its own on the
# register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clocks $iterm
  set clock_net [$iterm getNet]
  $iterm disconnect
}

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -repair_clock_nets

# Find the leaf nets of the free tree
# A leaf net is driven by a buffer on the ungated part of the clock and
# reaches flops. Nets behind a clock gate must never clock an SRAM.
proc free_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      } elseif {[string match SDF* $name]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM a leaf of its own
# Its buffer hangs on the net that drives the nearest free leaf buffer, so
# the SRAM has as many buffers as a flop, and a short wire of one load.
set leaves {}
foreach net [free_leaf_nets $clock_net] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $parent $x $y]
}
if {![llength $leaves]} {
  error "no free leaf net for the SRAMs"
}
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set halo [ord::microns_to_dbu $sram_halo]
set index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf parent x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  set box [[$iterm getInst] getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s on %s, %.1f um from the leaf" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  incr index
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
report_arrivals cts
report_corners cts
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
# The SRAMs' inputs need 50 ps of hold, which plain buffers give only in
# chains of four or five, so the kit's hold buffers are freed for this repair.
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_buffers
detailed_placement
optimize_mirroring
check_placement

# Report the repaired design
estimate_parasitics -placement
check_constraints
report_arrivals repaired
report_corners repaired
report_cells repaired
report_flavours repaired
report_utilization repaired
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
write_db $level_dir/4_cts.odb
