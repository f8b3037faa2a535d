# Hold repair at single endpoints

# Delay cells go in front of the endpoint's own pin, where they delay that endpoint alone, if functional and
# BIST setup at the pin can afford them. The setup trim swaps hold cells that several endpoints share, and can
# give away scan-mode hold at another endpoint.
set hold_margin {func 0.05 bist 0.05 shift 0.1 capture 0.1}
# Least delay of sg13g2_dlygate4sd3_1 in each corner's Liberty tables (0.538 and 0.240 ns), less 8%
set cell_delay {slow 0.5 fast 0.22}
set setup_margin 0.15
set most_cells 4

proc pin_setup_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack] 0]
  return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}

# The stage before this one runs the setup trim alone, with an empty list
if {[info exists ::env(ENDS_TRIM)] && $::env(ENDS_TRIM)} {
  source flow/setup_trim.tcl
}

set cells_needed {}
set setup_slack {}
set stream [open $::env(ENDS_LIST)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "Ends: cannot read '$line' in $::env(ENDS_LIST)"
  }
  lassign $line list_mode list_corner check pin slack
  if {$check eq "hold"} {
    set short [expr {[dict get $hold_margin $list_mode] - $slack}]
    if {$short > 0} {
      set cells [expr {int(ceil($short / [dict get $cell_delay $list_corner]))}]
      if {![dict exists $cells_needed $pin] || [dict get $cells_needed $pin] < $cells} {
        dict set cells_needed $pin $cells
      }
    }
  } elseif {$check eq "setup"} {
    dict set setup_slack $pin $list_mode [expr {[dict exists $setup_slack $pin $list_mode] ? \
      min($slack, [dict get $setup_slack $pin $list_mode]) : $slack}]
  } else {
    error "Ends: unknown check in '$line'"
  }
}
close $stream

# A delay cell goes beside its pin: at a cell's origin, or at the pin itself on an SRAM, whose origin can lie
# hundreds of microns from it
proc end_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [$inst getLocation]
}

set added 0
set left 0
foreach name [lsort [dict keys $cells_needed]] {
  set cells [dict get $cells_needed $name]
  # The instance's name holds literal brackets, but the pin's own brackets index a bus, as on an SRAM's data pins
  set slash [string last / $name]
  set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set pin [get_pins -quiet "$instance/[string range $name [expr {$slash + 1}] end]"]
  if {[llength $pin] != 1} {
    error "Ends: no pin $name in the database"
  }
  if {$cells > $most_cells} {
    puts "Ends: $name needs $cells delay cells; $most_cells added"
    set cells $most_cells
  }
  # Functional setup is timed before and after. BIST setup comes from its list, less the same loss.
  set setup_before [pin_setup_slack $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set original [$iterm getNet]
  set net $original
  set inserted {}
  for {set cell 0} {$cell < $cells} {incr cell} {
    set inserted [concat $inserted \
      [buffer_loads $net [list $iterm] sg13g2_dlygate4sd3_1 hold_end_$added [end_point $iterm]]]
    set net [lindex $inserted end]
    incr added
  }
  set setup_after [pin_setup_slack $pin]
  set worst $setup_after
  foreach list_mode {func bist} {
    if {[dict exists $setup_slack $name $list_mode]} {
      set worst [expr {min($worst, [dict get $setup_slack $name $list_mode] - ($setup_before - $setup_after))}]
    }
  }
  if {$worst < $setup_margin} {
    $iterm disconnect
    $iterm connect $original
    foreach {buffer output} $inserted {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    incr added -$cells
    incr left
    puts [format "Ends: %s left short of hold: %d cells would leave %.3f ns of setup" $name $cells $worst]
  } else {
    puts [format "Ends: %s gets %d delay cells; setup %.3f ns, %.3f before" $name $cells $worst $setup_before]
  }
}
puts "Ends: $added delay cells added, [dict size $cells_needed] endpoints short of hold, $left left"
