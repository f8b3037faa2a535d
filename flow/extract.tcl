# Parasitics of the routed database, for the repair on routed wires

# Extraction rewrites the router's patches in memory, so it runs in a session of its own and the database is
# left as routed
source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# The kit's rules hold one process corner, and sign-off times the slow one with the capacitance 12% up. The
# wires for the repair at the slow corner are scaled the same way.
if {[info exists ::env(EXTRACT_CAP_FACTOR)]} {
  adjust_rc -cc_factor $::env(EXTRACT_CAP_FACTOR) -gndc_factor $::env(EXTRACT_CAP_FACTOR) -res_factor 1.0
}
write_spef $::env(STAGE_SPEF)
