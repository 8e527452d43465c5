# Break one scan chain of a stitched partition

read_db $::env(IN)
set block [ord::get_db_block]
set fault $::env(FAULT)

# List a chain's flops from its input port and its buffer
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set flops {}
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Find the output buffer input that the chain's last flop drives
proc port_load {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan_out\[$chain\] has no buffer"
}

proc qn {inst} {
  return [[$inst findITerm QN] getNet]
}

set chain0 [chain_flops 0]
set chain1 [chain_flops 1]
puts "break_chain: chains of [llength $chain0] and [llength $chain1] flops, fault $fault"
if {[llength $chain0] < 602 || [llength $chain1] < 602} {
  error "the chains are too short to break"
}

switch $fault {
  open {
    # Leave one scan input of chain 1 unconnected
    set inst [lindex $chain1 600]
    [$inst findITerm SI] disconnect
    puts "break_chain: SI of [$inst getName] left open"
  }
  moved {
    # Move one flop from chain 0 into chain 1
    set inst [lindex $chain0 300]
    set after [lindex $chain0 301]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [qn [lindex $chain0 299]]
    set before [lindex $chain1 300]
    set after [lindex $chain1 301]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [qn $before]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [qn $inst]
    puts "break_chain: [$inst getName] moved from chain 0 into chain 1"
  }
  crossed {
    # Swap the two chains' output ports
    set load0 [port_load 0]
    set load1 [port_load 1]
    $load0 disconnect
    $load1 disconnect
    $load0 connect [qn [lindex $chain1 end]]
    $load1 connect [qn [lindex $chain0 end]]
    puts "break_chain: scan_out\[0\] and scan_out\[1\] swapped"
  }
  inverted {
    # Put an inverter between chain 1 and its output port
    set load [port_load 1]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_bad_inverter]
    set net [odb::dbNet_create $block scan_bad_inverted]
    $load disconnect
    $load connect $net
    [$inverter findITerm Y] connect $net
    [$inverter findITerm A] connect [qn [lindex $chain1 end]]
    puts "break_chain: inverter added before scan_out\[1\]"
  }
  default {
    error "unknown fault $fault"
  }
}

# Write the netlist without taps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUT)
