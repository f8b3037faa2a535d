# Power grid

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# Supply pins of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: their supplies are upright Metal4 stripes, which the core grid never reaches
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Every supply pin of a cell, SRAM or pad is on its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "Grid: [llength $open] supply pins are unconnected, among them [lrange $open 0 4]"
}
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DB)
