# Insertion delay and skew of each clock tree and each gated branch, at the slow corner, from a session
# with the tree built and the clocks propagated

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tree and gate of a sink's net: back through buffers and inverters to the nearest gate, then on to the
# core_clk pad or a clock mux
proc clock_branch {net} {
  global branch_of
  set key [$net getName]
  if {[info exists branch_of($key)]} {
    return $branch_of($key)
  }
  set iterm [clock_driver $net]
  set result {unknown -}
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $cell]} {
      set result [list [string range [$inst getName] 6 end] -]
    } elseif {[string match sg13g2_mux2_* $cell]} {
      set result [list [lindex [clock_branch [[$inst findITerm A0] getNet]] 0] -]
    } elseif {[string match sg13g2_slgcp_* $cell]} {
      lassign [clock_branch [[$inst findITerm CLK] getNet]] tree gate
      set result [list $tree [expr {$gate eq "-" ? [$inst getName] : "$gate > [$inst getName]"}]]
    } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]
              || [string match sg13g2_dlygate* $cell]} {
      set result [clock_branch [[$inst findITerm A] getNet]]
    }
  }
  set branch_of($key) $result
  return $result
}

set tree_block [ord::get_db_block]
set branches {}
set sinks [get_pins -quiet [concat [all_registers -clock_pins] [get_pins -hierarchical -quiet */*_CLK]]]
# A falling-edge sink's rising arrival comes half a period late, so each sink takes its earlier edge
foreach pin $sinks {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival > 1e10} {
    continue
  }
  lassign [clock_branch $net] tree gate
  foreach key [list [list $tree (all)] [list $tree $gate]] {
    if {![dict exists $branches $key]} {
      dict set branches $key [list 0 0.0 1e9 -1e9]
    }
    lassign [dict get $branches $key] count total low high
    dict set branches $key [list [incr count] [expr {$total + $arrival}] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
}

set report [open $::env(STAGE_REPORT) w]
puts $report "Clock arrival at the sinks, latest of both corners (ns)\n"
puts $report [format "%-10s %-72s %6s %8s %8s %8s %8s" Tree Branch Sinks Minimum Mean Maximum Skew]
foreach key [lsort -index 1 [lsort -index 0 [dict keys $branches]]] {
  lassign [dict get $branches $key] count total low high
  puts $report [format "%-10s %-72s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key $count $low [expr {$total / $count}] $high \
    [expr {$high - $low}]]
}

# Forwarded clocks against their data, at the pins
puts $report "\nForwarded clocks and their data at the pads' core pins (ns)\n"
puts $report [format "%-10s %10s %12s %12s" Output Clock "Data early" "Data late"]
foreach output {out0 out1} {
  set clock [get_property [get_pins u_pad_${output}_clk/c2p] arrival_max_rise]
  set early 1e9
  set late -1e9
  foreach pin [get_pins [list u_pad_${output}_data_*/c2p u_pad_${output}_valid/c2p]] {
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  puts $report [format "%-10s %10.3f %12.3f %12.3f" $output $clock $early $late]
}
close $report
