# Final database, DEF and timing on extracted wires

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

global_connect
check_placement

# Signal ports: the bond pads reach from Metal2 to TopMetal2, and each port is pinned on their Metal5, so no
# signal net rises above the signal layers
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

# Extraction drops the router's patches, so it follows the database and the DEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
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

# Picture of the chip, without the supply straps that would hide the cells
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_IMAGE)
