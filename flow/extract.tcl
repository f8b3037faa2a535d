# Parasitics of the routed database, for the repair on routed wires

# Extraction runs in a separate OpenROAD process and the database is not written back, because extraction
# rewrites the router's patches in memory
source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/extract_wires.tcl
extract_wires [expr {[info exists ::env(EXTRACT_CAP_FACTOR)] ? $::env(EXTRACT_CAP_FACTOR) : ""}]
write_spef $::env(STAGE_SPEF)

# The header date is fixed so that the repairs that read this file rerun only when the wires change
exec sed -i {1,10s/^\*DATE ".*"$/*DATE "extracted"/} $::env(STAGE_SPEF)
