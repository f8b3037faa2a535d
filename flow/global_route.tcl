# Global route, antenna repair and fill cells

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# SRAM antenna diodes
# The SRAM LEF has no antenna values, so neither the router nor the check can judge a net that crosses the
# macro edge. A diode goes beside each SRAM input pin not held by a tie cell and beside each gate that an SRAM
# output drives.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [driven_by_tie $net]} {
      continue
    }
    set points {}
    if {[$iterm isInputSignal]} {
      lappend points [pin_center $iterm]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $sram_master} {
          lappend points [pin_center $load]
        }
      }
    }
    foreach point $points {
      set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation {*}$point
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "Route: $diodes antenna diodes at the SRAMs"
global_connect
detailed_placement
check_placement

# Metal2 is kept emptiest because it carries most pin access. This also more than halved the routing time.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(STAGE_REPORT) -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route wires
# Output hold is left to sign-off, as at the clock tree stage.
set_false_path -hold -to [get_ports {out0_data* out0_valid out1_data* out1_valid}]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.15
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antenna repair
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
check_antennas

# Plain fill cells only, because decap cells break Metal1 spacing (M1.b) on this kit
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(STAGE_DB)
