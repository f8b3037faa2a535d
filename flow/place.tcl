# Placement

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# No buffers on the nets between pads and bond pins, which carry the board load
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# Timing-driven placement takes about a minute more, and PLACE_TIMING_DRIVEN = 0 leaves it out
set place_options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend place_options -timing_driven
}
global_placement -density $place_density {*}$place_options
estimate_parasitics -placement

# The test controls are freed for repair_design, because it skips nets that case analysis holds constant
# and would leave the scan enable, which reaches every flop, unbuffered
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Large displacement limit, because a repair buffer left over a macro or a blocked gap may lie a macro's
# height from the nearest free row
detailed_placement -max_displacement {600 600}
check_placement
estimate_parasitics -placement
check_constraints Placement

# Setup report by capturing clock
# With ideal clocks the forwarded output clocks lack their pad delay, so the port groups are only a rough guide.
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path $side]
    lappend clocks [expr {$clock eq "NULL" ? "-" : [get_full_name $clock]}]
  }
  set where [expr {[$start is_top_level_port] ? "inputs" : [$end is_top_level_port] ? "outputs" : "internal"}]
  lappend endpoints [list [get_property $path slack] [get_full_name $start] [get_full_name $end] {*}$clocks $where]
}

set groups {}
foreach row $endpoints {
  lassign $row slack start end launch capture where
  set key [list $capture $where]
  if {![dict exists $groups $key]} {
    dict set groups $key {worst 1e9 total 0.0 failing 0 count 0}
  }
  dict with groups $key {
    set worst [expr {min($worst, $slack)}]
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-10s %-9s %10s %10s %8s %9s" Clock Paths "WNS (ns)" "TNS (ns)" Failing Endpoints]
foreach key [lsort [dict keys $groups]] {
  dict with groups $key {
    puts $report [format "%-10s %-9s %10.3f %10.3f %8d %9d" {*}$key $worst $total $failing $count]
  }
}
foreach {title where count} {"Worst internal paths" internal 30 "Worst port paths" {inputs outputs} 10} {
  puts $report "\n$title"
  puts $report [format "%-9s %-64s %-64s %s" Slack Startpoint Endpoint Clocks]
  set listed 0
  foreach row $endpoints {
    lassign $row slack start end launch capture kind
    if {$kind in $where && $listed < $count} {
      puts $report [format "%-9.3f %-64s %-64s %s -> %s" $slack $start $end $launch $capture]
      incr listed
    }
  }
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_tns
report_design_area

# Tie sharing
# The netlist clean-up leaves one tie cell for every tied pin (about 3,900 cells and 28,000 um2), so loads in
# one 30 um square share a tie, up to the Liberty fanout limit of 8. Pad pins keep their own. These edits bypass
# the timing graph, which made repair_design crash (signal 11), so they come after the last timing command.
proc tie_output {inst} {
  return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}
proc share_ties {bin fanout} {
  set block [ord::get_db_block]
  set bin [expr {round($bin * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach master {sg13g2_tiehi sg13g2_tielo} {
    set squares {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
        continue
      }
      set output [tie_output $inst]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      foreach load [$net getITerms] {
        if {$load eq $output || [string match PAD* [[[$load getInst] getMaster] getType]]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        if {!$found} {
          lassign [[$load getInst] getLocation] x y
        }
        dict lappend squares [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $inst $load]
      }
    }
    dict for {square members} $squares {
      for {set first 0} {$first < [llength $members]} {incr first $fanout} {
        set group [lrange $members $first [expr {$first + $fanout - 1}]]
        set keep [lindex $group 0 0]
        set keep_net [[tie_output $keep] getNet]
        foreach member [lrange $group 1 end] {
          lassign $member inst load
          if {$inst eq $keep} {
            continue
          }
          set net [$load getNet]
          $load disconnect
          $load connect $keep_net
          if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
          }
        }
      }
    }
  }
  return $removed
}
puts "Ties: [share_ties 30 8] tie cells removed, their loads moved to a neighbour's tie"
write_db $::env(STAGE_DB)

# Placement image without supply nets
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_IMAGE)
