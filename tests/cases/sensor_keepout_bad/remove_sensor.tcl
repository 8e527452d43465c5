# Remove the sensor from the top

read_db $::env(IN)
set sensor [[ord::get_db_block] findInst u_sensor]
if {$sensor eq "NULL"} {
  error "no u_sensor"
}
odb::dbInst_destroy $sensor
puts "remove_sensor: u_sensor removed"

write_db $::env(OUT)
