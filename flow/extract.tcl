# Parasitics of the routed database, for the repair on routed wires

# Extraction rewrites the router's patches in memory, so it runs in a session of its own and the database is
# left as routed
source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# The kit's rules hold one process corner, and sign-off times the slow corner with the capacitance 12% up and the
# fast one with it 12% down. The wires for each repair are scaled as its corner's are.
if {[info exists ::env(EXTRACT_CAP_FACTOR)]} {
  adjust_rc -cc_factor $::env(EXTRACT_CAP_FACTOR) -gndc_factor $::env(EXTRACT_CAP_FACTOR) -res_factor 1.0
}
write_spef $::env(STAGE_SPEF)

# The header's date would make the file differ on every extraction of an unchanged database, and with it the
# digests of the repairs that read it; it is fixed, so that they rerun only when the wires change
exec sed -i {1,10s/^\*DATE ".*"$/*DATE "extracted"/} $::env(STAGE_SPEF)
