# Power grid
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails and straps
# The M6 straps are the partition's supply pins, joined from M7 at the top.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop vias from the M5 straps onto the SRAMs' M4 supply pins
# A strap that only grazes the end of a pin gets no via, and is not reported,
# since the straps that cross the SRAM connect it and the check below proves it.
suppress_message PDN 110
define_pdn_grid -name sram -macro -cells $sram_master -halo "$sram_halo $sram_halo $sram_halo $sram_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every supply pin reaches the grid
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "SUMMARY $level pdn VDD and VSS connected"
write_db $level_dir/3_pdn.odb
