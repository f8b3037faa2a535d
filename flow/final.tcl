# Final database, DEF and timing on extracted wires

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

global_connect
check_placement
source flow/grid_notches.tcl

# Each signal port is pinned on its bond pad's Metal5 alone, so that no signal net rises above the signal
# layers. The bond pads reach from Metal2 to TopMetal2.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus FIRM
  }
}
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# Layout netlist without physical-only cells
set physical_only [list {*}$io_filler_cells sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 bondpad_70x70]
write_verilog -remove_cells $physical_only [file rootname $::env(STAGE_DEF)].v

# Extraction comes after the database and DEF are written, because it drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef [file rootname $::env(STAGE_DEF)].spef
set report [open $::env(STAGE_REPORT) w]
foreach {kind corner} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 20 -sort_by_slack] {
    puts $report [format "%-4s %-5s %8.3f %-70s %s" $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Chip image without supply nets
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_IMAGE)
