# Extraction of the routed wires with the kit's rules, scaled by a capacitance factor

# The kit's rules hold one process corner, and sign-off times the slow corner with the capacitance 12% up and the
# fast one with it 12% down. The wires for each repair are scaled as its corner's are; an empty factor leaves
# them as extracted.
proc extract_wires {factor} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  if {$factor ne ""} {
    adjust_rc -cc_factor $factor -gndc_factor $factor -res_factor 1.0
  }
}
