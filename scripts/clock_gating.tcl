# Share of flops clocked through a clock gate, counted on a netlist or a database

set target 0.90
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

foreach name {GATING_DESIGN GATING_LIBS GATING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set design $::env(GATING_DESIGN)
if {![file readable $design]} {
  puts "Error: cannot read $design"
  exit 1
}

foreach lib $::env(GATING_LIBS) {
  read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design andover_chip
}

# Buffers and inverters pass a clock on; anything else ends the walk
set pass_masters {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    lappend pass_masters [get_name $lib_cell]
  }
}

# What drives a clock pin, through buffers and inverters: a gate instance, or another source
proc clock_source {iterm} {
  global gate_masters pass_masters
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list other "unconnected"]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list other "port [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $gate_masters $master] >= 0} {
      return [list gated [$inst getName]]
    }
    if {[lsearch -exact $pass_masters $master] < 0} {
      return [list other "$master [$inst getName]"]
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return [list other "$master [$inst getName] without an input"]
    }
  }
  return [list other "a chain of more than 64 buffers"]
}

set flops 0
set gated 0
set gates {}
array set ungated {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![string match "CORE*" [[[$iterm getInst] getMaster] getType]]} {
    continue
  }
  incr flops
  lassign [clock_source $iterm] kind source
  if {$kind eq "gated"} {
    incr gated
    dict incr gates $source
  } else {
    lappend ungated($source) [[$iterm getInst] getName]
  }
}
if {$flops == 0} {
  puts "Error: no flops found in $design"
  exit 1
}

set share [expr {double($gated) / $flops}]
set lines {}
lappend lines "Design: $design"
lappend lines [format "Flops: %d, behind %d clock gates: %d (%.1f%%), target %.0f%%" $flops [dict size $gates] \
  $gated [expr {100 * $share}] [expr {100 * $target}]]
lappend lines "Ungated flops by clock source:"
foreach source [lsort [array names ungated]] {
  set members $ungated($source)
  lappend lines [format "  %5d  %s (for example %s)" [llength $members] $source [lindex $members 0]]
}
set verdict [expr {$share >= $target ? "PASS" : "FAIL"}]
lappend lines "GATING CHECK $verdict"

set report [open $::env(GATING_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
