# Hold repair in a scan mode, after the functional repair

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
source flow/clock_wires.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min

# In test mode the link_clk and spi_sclk trees hang behind their muxes, later than the core_clk flops that feed
# them. Setup has the whole test period to spare.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(STAGE_DB)
