# Database with one port's pins removed

read_db $::env(IN)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(PORT)]
if {$bterm eq "NULL"} {
  puts "drop_pins: no port $::env(PORT)"
  exit 1
}

# Remove every pin shape of the port
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
puts "drop_pins: $::env(PORT) left with [llength [$bterm getBPins]] pins"
write_db $::env(OUT)
