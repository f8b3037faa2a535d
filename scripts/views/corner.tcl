# Parasitics and timing model of the final database at one corner

# Only this corner's libraries: with several loaded, the model takes the delays of the first corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Nominal extraction, scaled for the slow and fast corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
adjust_rc -cc_factor $::env(VIEWS_CAP_FACTOR) -gndc_factor $::env(VIEWS_CAP_FACTOR) \
  -res_factor $::env(VIEWS_RES_FACTOR)
write_spef $::env(VIEWS_SPEF_OUT)

# Timing on the written parasitics
read_spef $::env(VIEWS_SPEF_OUT)
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Model. The forwarded clocks are generated clocks on output ports, which the model would turn into
# arcs from each port to itself, so they are deleted and out0_clk and out1_clk get arcs from core_clk.
# The model leaves out the SDC's port delays, loads and derates, and keeps its input transition.
delete_generated_clock [get_clocks {out0_clk out1_clk}]
write_timing_model -library_name andover_chip_$::env(VIEWS_CORNER) -cell_name andover_chip \
  $::env(VIEWS_LIB_OUT)
