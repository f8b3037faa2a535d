# Repair at one corner on the global-route wires

# Each corner and mode is repaired in a separate OpenROAD process with only its corner's views loaded. With
# both corners loaded, repair_design left slew and capacitance misses of up to 70% on the long BIST and
# register-bank nets, and hold repair left scan paths short.
source flow/settings.tcl
set corner $::env(REPAIR_CORNER)
source flow/corner_views.tcl
set_dont_use $::env(DONT_USE_CELLS)

if {![grt::have_routes]} {
  error "Repair: the database holds no global route"
}
remove_fillers
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Detailed routing and extraction can cost a path up to 0.85 ns of setup against this estimate. The 0.3 ns
# margin covers that step on most paths, and the repair on routed wires takes the rest.
if {$corner eq "slow"} {
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin 0.3 -repair_tns 100
}

# The hold margin covers the later routing and repair, which move hold by up to 0.12 ns from this estimate
repair_timing -hold -hold_margin [expr {$corner eq "fast" ? 0.15 : 0.05}]

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(STAGE_DB)
