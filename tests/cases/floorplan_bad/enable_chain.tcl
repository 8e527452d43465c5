# Drive one scan flop's enable through a buffer chain, or cut it off

read_db $::env(IN)
set block [ord::get_db_block]
set depth $::env(DEPTH)

# Take the first scan flop by name
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 0]
set se [$flop findITerm SE]
$se disconnect

# Chain DEPTH buffers from scan_en, or leave the pin on a net of its own
set net [$block findNet scan_en]
if {$depth == 0} {
  set net [odb::dbNet_create $block enable_cut]
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set step 0} {$step < $depth} {incr step} {
  set buffer [odb::dbInst_create $block $master enable_chain_$step]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block enable_chain_net_$step]
  [$buffer findITerm Y] connect $net
}
$se connect $net
puts "enable_chain: [$flop getName] SE [expr {$depth ? "behind $depth buffers" : "cut off scan_en"}]"
write_db $::env(OUT)
