# Repair on the routed wires

# Detailed routing runs some long nets well past their global-route estimate, so the cells are repaired on
# extracted wires and only the nets they touch are routed again
source flow/settings.tcl
set corner $::env(ECO_CORNER)
set kind $::env(ECO_REPAIR)
source flow/corner_views.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

read_spef $::env(ROUTE_SPEF)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

source flow/edit.tcl

# Every cell's place and master, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The extracted wires carry sign-off's capacitance scaling (1.12 at the slow corner, 0.88 at the fast one), and
# the margins cover the rest of the step to sign-off
set functional [expr {$mode eq "func"}]
remove_fillers
global_route -start_incremental

# A repair that stops with RSZ-0074 runs again on estimated wires, and the extracted wires are read back after
# it. It stops where an earlier repair left a net whose route guides no longer reach all its pins.
proc repair {args} {
  if {[catch {{*}$args} message]} {
    puts "Repair: '[join $args]' stopped ($message); again on estimated wires"
    estimate_parasitics -placement
    {*}$args
    read_spef $::env(ROUTE_SPEF)
  }
}

# The hold repair names its delay cells hold<N>. The scan modes keep a wider margin, because their hold has
# read up to 0.06 ns worse at the typical and slow corners than at the fast one.
set hold_cell_name {(^|/)hold[0-9]+$}
if {$kind eq "hold"} {
  repair repair_timing -hold -hold_margin [expr {$functional ? 0.05 : 0.1}]
} elseif {$kind eq "setup"} {
  # Hold cells are dont_touch during the setup repair, because a shared string sized up for its worst endpoint
  # gives away scan-mode hold at the others. The trim below swaps them one at a time instead.
  set hold_cells [lmap inst [$block getInsts] {expr {[regexp $::hold_cell_name [$inst getName]] ? $inst : [continue]}}]
  foreach inst $hold_cells {
    $inst setDoNotTouch 1
  }
  repair repair_design -slew_margin 15 -cap_margin 15
  # Buffer removal is skipped, because its slack estimate crashes this OpenROAD build (signal 11 in
  # stitchTrees, after RSZ-0075 on a hold cell's net)
  repair repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal
  foreach inst $hold_cells {
    $inst setDoNotTouch 0
  }
} elseif {$kind eq "ends"} {
  source flow/hold_ends.tcl
} else {
  error "ECO: unknown repair $kind"
}

# Hold-cell trim
# Hold cells from the scan-mode repair can leave a tester input's functional path short of setup. Up to three
# cells nearest the endpoint become plain buffers, each giving up about 0.2 ns of the 0.35 to 0.55 ns of
# scan-mode hold that endpoints behind a shared string keep.
proc trim_hold_cells {margin} {
  set swapped 0
  set endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $margin] {get_full_name [get_property $path_end endpoint]}]
  foreach name $endpoints {
    set endpoint [expr {[llength [get_pins -quiet $name]] ? [get_pins $name] : [get_ports $name]}]
    for {set step 0} {$step < 3} {incr step} {
      set path_end [lindex [find_timing_paths -path_delay max -to $endpoint -sort_by_slack] 0]
      if {$path_end eq ""} {
        break
      }
      set slack [get_property $path_end slack]
      if {$slack >= $margin} {
        break
      }
      set delay_cells {}
      # A pin can name more than one cell once a cell on its path has been swapped, so each cell is read alone,
      # and one whose master can no longer be read is passed over
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          foreach cell [get_cells -of_objects $pin] {
            if {[regexp $::hold_cell_name [get_full_name $cell]] && ![catch {get_property $cell ref_name} master]
                && [string match sg13g2_dlygate4sd* $master]} {
              lappend delay_cells $cell
            }
          }
        }
      }
      if {![llength $delay_cells]} {
        break
      }
      set cell [lindex $delay_cells end]
      puts "Trim: [get_full_name $cell] ([get_property $cell ref_name]) to sg13g2_buf_1 for $name at [format %.3f $slack] ns"
      replace_cell $cell sg13g2_buf_1
      incr swapped
    }
  }
  puts "Trim: $swapped delay cells swapped for buffers"
}
if {$kind eq "setup"} {
  trim_hold_cells 0.15
  report_worst_slack -max
}

# repair_design judges the wires by its own estimate and passes a few nets that fail on extracted wires. Each
# such net gets a strong buffer beside its driver, and at the slow corner the slew limit is lowered by 5% to
# catch them.
set violations [file join [file dirname $::env(STAGE_DB)] reports [file rootname [file tail $::env(STAGE_DB)]]_violations.rpt]
if {$kind eq "setup"} {
  set_max_transition [expr {2.5074 * 0.95}] [current_design]
}
report_check_types -max_slew -max_capacitance -violators > $violations
# The driver of a listed pin's signal net, unless a pad drives it, joins the list
set drivers {}
proc add_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return
  }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    return
  }
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal] && ![string match u_pad_* [[$iterm getInst] getName]]} {
      dict set ::drivers [$db_net getName] $iterm
    }
  }
}
set stream [open $violations]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] && ![string match u_pad_* $pin_name]} {
    # The report prints bus indices bare, which a pin pattern reads as a character class
    add_driver [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
}
close $stream

# The SRAM inputs are held to 95% of the tightest max_transition in their Liberty, which lies well under the
# cells' limit and is not lowered by the limit above
if {$kind eq "setup"} {
  set sram_limit {}
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[string match *RM_IHPSG13* [file tail $lib]]} {
      set stream [open $lib]
      foreach {-> value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} [read $stream]] {
        lappend sram_limit $value
      }
      close $stream
    }
  }
  if {![llength $sram_limit]} {
    error "ECO: no max_transition in the SRAM's slow Liberty"
  }
  set sram_limit [expr {0.95 * [tcl::mathfunc::min {*}$sram_limit]}]
  foreach pin [get_pins */u_macro/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $sram_limit} {
      continue
    }
    add_driver $pin
  }
}
set stage [file rootname [file tail $::env(STAGE_DB)]]
set strong 0
dict for {name driver} $drivers {
  set net [$driver getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  buffer_loads $net $loads sg13g2_buf_8 eco_${stage}_driver_$strong [[$driver getInst] getLocation]
  incr strong
}
puts "ECO: $strong nets over the slew or capacitance limit driven through a buffer"
detailed_placement
check_placement

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO: wires of $touched nets removed for routing again"

# The incremental router judges only the rerouted nets against a full grid and can stop on a few gcells that
# detailed routing clears, as in run 36's shift stage. It goes on past them, as does the antenna repair's own
# rerouting, and the router's DRC report below and sign-off's DRC are the check.
global_route -end_incremental -allow_congestion
global_connect
detailed_route -output_drc $::env(STAGE_REPORT) -verbose 1

set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 3 -allow_congestion
  check_placement
  global_connect
  detailed_route -output_drc $::env(STAGE_REPORT) -verbose 1
  incr round
}
check_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(STAGE_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
