# Utilization of standard cells and macros over the core, from a placed database or a DEF

set plan 0.52
set margin 0.01

foreach name {UTILIZATION_DESIGN UTILIZATION_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set design $::env(UTILIZATION_DESIGN)
if {![file readable $design]} {
  puts "Error: cannot read $design"
  exit 1
}
source scripts/read_design.tcl
read_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  puts "Error: $design has no core area"
  exit 1
}

# Fill is left out; pads and bond pads sit outside the core
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match "BLOCK*" $type]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[string match "CORE*" $type] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$cells == 0} {
  puts "Error: $design holds no standard cells"
  exit 1
}

set utilization [expr {($cell_area + $macro_area) / $core_area}]
set lines {}
lappend lines "Design: $design"
lappend lines [format "Core: %.0f um2" $core_area]
lappend lines [format "Standard cells: %d, %.0f um2 (%.1f%% of the core)" $cells $cell_area \
  [expr {100 * $cell_area / $core_area}]]
lappend lines [format "Macros: %d, %.0f um2 (%.1f%% of the core)" $macros $macro_area \
  [expr {100 * $macro_area / $core_area}]]
lappend lines [format "Utilization: %.1f%%, plan %.0f%%" [expr {100 * $utilization}] [expr {100 * $plan}]]
set failed 0
if {$unplaced > 0} {
  lappend lines "FAIL: $unplaced cells or macros are not placed"
  set failed 1
}
if {$utilization > $plan + $margin} {
  lappend lines [format "FAIL: utilization is above the plan by more than %.0f points" [expr {100 * $margin}]]
  set failed 1
}
lappend lines [expr {$failed ? "UTILIZATION FAIL" : "UTILIZATION PASS"}]

set report [open $::env(UTILIZATION_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit $failed
