# Stitch the slice's two scan chains

read_db $::env(IN)
set block [ord::get_db_block]
set broken [expr {[info exists ::env(BREAK)] && $::env(BREAK)}]

# Collect the scan flops in name order
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set half [expr {[llength $flops] / 2}]

# Chain each half from its scan_in port to its scan_out port
# With BREAK set, chain 1 stops short of its scan_out port.
foreach chain {0 1} {
  set members [expr {$chain ? [lrange $flops $half end] : [lrange $flops 0 [expr {$half - 1}]]}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {!($broken && $chain == 1)} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $previous
  }
  puts "stitch_chains: chain $chain has [llength $members] flops[expr {$broken && $chain == 1 ? ", left open" : ""}]"
}

write_db $::env(OUT)
