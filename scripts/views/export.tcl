# Netlists and abstract LEF of the final database

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# Cells without logic. Those left on signal nets (antenna diodes, bond pads) are listed, because the
# parasitics still name their pins.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP* PAD_SPACER COVER COVER_BUMP}
set physical {}
set logical_count 0
set on_nets [open $::env(VIEWS_REMOVED) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -glob $physical_types [$master getType]] < 0} {
    incr logical_count
    continue
  }
  dict incr physical [$master getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      puts $on_nets "[$inst getName] [[$iterm getNet] getName]"
    }
  }
}
close $on_nets

# Netlists: logical, with every cell, and with the supply connections
write_verilog -remove_cells [dict keys $physical] $views/andover_chip.v
write_verilog $views/andover_chip.phys.v
write_verilog -include_pwr_gnd $views/andover_chip.pg.v

# Each layer in use becomes one blockage over the extent of its shapes, pins included
write_abstract_lef -bloat_occupied_layers $views/andover_chip.lef

# Figures for the read-back
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set facts [open $::env(VIEWS_FACTS) w]
puts $facts "instances [llength [$block getInsts]]"
puts $facts "logical_instances $logical_count"
puts $facts "physical_instances [tcl::mathop::+ 0 {*}[dict values $physical]]"
dict for {name count} $physical {
  puts $facts "physical $name $count"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
puts $facts "ports [llength [$block getBTerms]]"
puts $facts "signal_ports $signal_ports"
close $facts
