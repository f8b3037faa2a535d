# Floorplan stage

source flow/settings.tcl
source flow/views.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design andover_chip
source flow/timing.tcl
set block [ord::get_db_block]

# Synthesized cells by unit
set dbu [$block getDbUnitsPerMicron]
set units {}
set totals {logic 0 buffers 0 ties 0 flops 0 area 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "CORE*" [$master getType]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[string first / $name] < 0 ? "(top)" : [string range $name 0 [expr {[string last / $name] - 1}]]}]
  if {![dict exists $units $unit]} {
    dict set units $unit {logic 0 buffers 0 ties 0 flops 0 area 0.0}
  }
  set cell [$master getName]
  set kind [expr {[string match sg13g2_buf_* $cell] ? "buffers" : [string match sg13g2_tie* $cell] ? "ties" : "logic"}]
  set flop [expr {[dict exists $scan_twins $cell] || [string match sg13g2_sdf* $cell]}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach {key value} [list $kind 1 flops $flop area $area] {
    dict set units $unit $key [expr {[dict get $units $unit $key] + $value}]
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
set report [open $::env(STAGE_REPORT) w]
set columns {logic buffers ties flops area}
puts $report [format "%-60s %8s %8s %6s %8s %12s" Unit Logic Buffers Ties Flops "Area (um2)"]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-60s %8d %8d %6d %8d %12.0f" $unit {*}[lmap key $columns {dict get $units $unit $key}]]
}
puts $report [format "%-60s %8d %8d %6d %8d %12.0f" Total {*}[lmap key $columns {dict get $totals $key}]]
close $report

# Netlist clean-up
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Areas from the netlist, with each flop counted at its scan twin's size
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match "CORE*" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
      set twin [$db findMaster [dict get $scan_twins [$master getName]]]
      set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
      incr flops
    }
  }
}
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]

# Core side for the target utilization, unless the core ring would no longer fit inside the pads
set ring_room [expr {$ring_offset + 2 * $ring_width + $ring_spacing + 2.0}]
set wanted_side [expr {sqrt(($macro_area + $planned_area) / $core_utilization)}]
set largest_side [expr {$die_side - 2 * ($pad_offset + $pad_length + $ring_room)}]
set core_side [expr {min(round($wanted_side / $row_height), floor($largest_side / $row_height)) * $row_height}]
set core_x [expr {round(($die_side - $core_side) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_side) / 2.0 / $row_height) * $row_height}]
puts [format "Floorplan: %d flops, cells %.0f um2, scan swap %.0f um2, planned cells %.0f um2, macros %.0f um2" \
  $flops $cell_area $scan_area $planned_area $macro_area]
puts [format "Floorplan: core side %.2f um for %.1f%%, %.2f um at most inside the ring" \
  $wanted_side [expr {100.0 * $core_utilization}] $largest_side]
puts [format "Floorplan: core side %.2f um at (%.2f, %.2f), utilization %.1f%% planned, %.1f%% now" \
  $core_side $core_x $core_y \
  [expr {100.0 * ($macro_area + $planned_area) / $core_side / $core_side}] \
  [expr {100.0 * ($macro_area + $cell_area) / $core_side / $core_side}]]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]] \
  -site CoreSite

# Signal tracks on the site grid. The top metals keep the platform's tracks for the power grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]
$block setMinRoutingLayer [[[$db getTech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]

# Scan swap
# scan_replace runs before the power grid exists, because with the grid it crashes on this kit. Until the
# chains are stitched, each flop shifts its own output and takes scan_en AND test_mode from one added gate,
# so the scan pins are timed as they will be once stitched.
scan_replace
set scan_enable [odb::dbNet_create $block scan_enable]
set scan_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_enable_gate]
[$scan_gate findITerm A] connect [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
[$scan_gate findITerm B] connect [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
[$scan_gate findITerm X] connect $scan_enable
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  }
}
check_constraints Floorplan

write_db $::env(STAGE_DB)
