# Power grid: Metal1 followpins, TopMetal1 straps up, and Metal5 straps across the SRAMs
source flow/common.tcl
load_stage scan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(FOLLOWPIN_WIDTH) -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) \
  -offset [expr {$::env(TM1_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross every macro.
define_pdn_grid -name sram -macro -cells $::env(SRAMS) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_MACRO_WIDTH) -pitch $::env(M5_MACRO_PITCH) \
  -offset [expr {$::env(M5_MACRO_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# No via lands in the keep-out: only the Metal5 and TopMetal1 straps cross it.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $keepout kx0 ky0 kx1 ky1
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      if {[$sbox xMax] > $kx0 && [$sbox xMin] < $kx1 && [$sbox yMax] > $ky0 && [$sbox yMin] < $ky1} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "removed $removed vias from the keep-out"

check_supplies
foreach net_name {VDD VSS} { check_power_grid -net $net_name -floorplanning }

save_stage pdn
