# Top power grid
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_db $level_dir/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails and straps in the channels, and M7 straps over everything
# The M6 to M7 vias get a cut pitch of 0.078 um, since pdngen's own arrays
# stand closer than the kit's V6 spacing allows.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Join the partitions' M6 pins from the M7 straps
define_pdn_grid -name partitions -macro -cells {sav_slice sav_confirm} \
  -halo "$partition_halo $partition_halo $partition_halo $partition_halo"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the sensor's M5 pins through M6 straps over it
# The straps keep the core grid's pitch, because every east-west wire that
# crosses the sensor runs on M6. Its 0.6 mA needs no more.
define_pdn_grid -name sensor -macro -cells $sensor_master
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078

# Drop vias from the M5 straps onto the register file's M4 pins
define_pdn_grid -name regfile -macro -cells $regfile_master \
  -halo "$sram_halo $sram_halo $sram_halo $sram_halo"
add_pdn_connect -grid regfile -layers {M4 M5}

# Let straps that end in the margins under the slices go without vias
# Their stubs overlap too little for a via there, and check_power_grid below
# proves that every shape still reaches the grid.
suppress_message PDN 110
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

# Check that no strap covers a port's pin
# Pins stand on the die edge, so only wires within 2 um of it are compared.
set die [$block getDieArea]
set reach [ord::microns_to_dbu 2.0]
set edge_wires {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[$wire xMin] < [$die xMin] + $reach || [$wire yMin] < [$die yMin] + $reach ||
          [$wire xMax] > [$die xMax] - $reach || [$wire yMax] > [$die yMax] - $reach} {
        lappend edge_wires $wire
      }
    }
  }
}
set covered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin [$bpin getBoxes] {
      foreach wire $edge_wires {
        if {[$wire getTechLayer] eq [$pin getTechLayer] &&
            [$wire xMin] < [$pin xMax] && [$pin xMin] < [$wire xMax] &&
            [$wire yMin] < [$pin yMax] && [$pin yMin] < [$wire yMax]} {
          lappend covered [$bterm getName]
        }
      }
    }
  }
}
if {[llength $covered]} {
  error "straps cover the pins of [lsort -unique $covered]"
}
puts "Pins clear of [llength $edge_wires] strap pieces at the die edge"

puts "SUMMARY $level pdn VDD and VSS connected"
write_db $level_dir/3_pdn.odb
