# Parasitics of the routed database, for the repair on routed wires

# Extraction rewrites the router's patches in memory, so it runs in a session of its own and the database is
# left as routed
source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/extract_wires.tcl
extract_wires [expr {[info exists ::env(EXTRACT_CAP_FACTOR)] ? $::env(EXTRACT_CAP_FACTOR) : ""}]
write_spef $::env(STAGE_SPEF)

# The header's date would make the file differ on every extraction of an unchanged database, and with it the
# digests of the repairs that read it; it is fixed, so that they rerun only when the wires change
exec sed -i {1,10s/^\*DATE ".*"$/*DATE "extracted"/} $::env(STAGE_SPEF)
