# Flip one slice SRAM

read_db $::env(IN)
set block [ord::get_db_block]

# Turn bank 0 of class 0 so that its pins face the die edge
set inst [$block findInst {g_class\[0\].u_class.g_bank\[0\].u_bank.u_ram.u_ram}]
if {$inst eq "NULL"} {
  error "no SRAM of class 0, bank 0"
}
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set orient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
$inst setPlacementStatus PLACED
$inst setOrient $orient
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "flip_sram: [$inst getName] now $orient at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"

write_db $::env(OUT)
