# Routed-wire extraction

# The kit's rules hold one process corner, so the capacitance is scaled as sign-off scales it (12% up at the
# slow corner, 12% down at the fast one). An empty factor leaves the wires as extracted.
proc extract_wires {factor} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  if {$factor ne ""} {
    adjust_rc -cc_factor $factor -gndc_factor $factor -res_factor 1.0
  }
}
