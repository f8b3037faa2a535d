# Repair on the routed wires at one corner, in the mode of the stage's SDC: hold, or slew, capacitance and setup

# Detailed routing runs some long nets well past their global-route estimate: weak gates then drive 150 to
# 270 fF and miss setup by up to 0.85 ns, a few nets pass the slew and capacitance limits, and a scan path
# lost 0.19 ns of hold. The cells are mended on extracted wires, and only the nets they touch are routed again.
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

# The wires carry sign-off's corner scaling of the extracted capacitance, 1.12 at the slow corner and 0.88 at the
# fast one; the margins cover the rest of the step to sign-off
set functional [expr {$mode eq "func"}]
remove_fillers
global_route -start_incremental

# The repairs build their buffer trees from the global routes. Where an earlier repair left a net whose guides
# no longer reach all its pins, they stop with RSZ-0074 (run 20); that repair then runs again on estimated wires,
# and the extracted wires are read back for the next one.
proc repair {args} {
  if {[catch {{*}$args} message]} {
    puts "Repair: '[join $args]' stopped ($message); again on estimated wires"
    estimate_parasitics -placement
    {*}$args
    read_spef $::env(ROUTE_SPEF)
  }
}

# The hold repair names its delay cells hold<N>. The scan modes keep a wider margin: run 23's scan-mode hold
# read 0.009 ns worse at the typical corner than at the fast one, and run 27's 0.06 ns worse at the slow one.
set hold_cell_name {(^|/)hold[0-9]+$}
if {$kind eq "hold"} {
  repair repair_timing -hold -hold_margin [expr {$functional ? 0.05 : 0.1}]
} elseif {$kind eq "setup"} {
  # The hold cells stay as they are for the setup repair: sized up, they serve the worst endpoint behind a
  # shared string and give away scan-mode hold at every other one (run 26: -0.29 ns from spi_mosi to the SPI
  # request address). The trim below takes them one at a time nearest the endpoint instead.
  set hold_cells [lmap inst [$block getInsts] {expr {[regexp $::hold_cell_name [$inst getName]] ? $inst : [continue]}}]
  foreach inst $hold_cells {
    $inst setDoNotTouch 1
  }
  repair repair_design -slew_margin 15 -cap_margin 15
  # Buffer removal is left out: its slack estimate crashed the second stage of run 31 (signal 11 in
  # stitchTrees, after RSZ-0075 on a hold cell's net), a fault of this OpenROAD build
  repair repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal
  foreach inst $hold_cells {
    $inst setDoNotTouch 0
  }
} elseif {$kind eq "ends"} {
  source flow/hold_ends.tcl
} else {
  error "ECO: unknown repair $kind"
}

# Hold cells that the scan modes' repair put on a tester input's functional path stay where setup then misses.
# The repair serves the tightest of the endpoints behind a shared string of them, and the others keep 0.35 to
# 0.55 ns of scan-mode hold at the fast corner (run 24, link inputs into the capture flops and chain heads; run
# 23: ten cells between spi_mosi and the SPI shift register). The repair here sees only the functional mode and
# leaves them, so each path still short of the margin gets the hold cells nearest its endpoint swapped for
# plain buffers, one at a time and at most three, which gives up about 0.2 ns of that hold each.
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
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          if {[regexp $::hold_cell_name [get_full_name $cell]]
              && [string match sg13g2_dlygate4sd* [get_property $cell ref_name]]} {
            lappend delay_cells $cell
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

# repair_design rebuffers by its own estimate of the wires, which passes a few of the nets that the extraction
# fails. Each such net gets a strong buffer beside its driver, which then drives only that buffer. At the slow
# corner the nets are listed against the Liberty slew limit less 5%: run 23 left 2.73 ns on a net that passed
# here on nominal wires.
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

# The SRAMs' inputs have a limit of their own, well under the cells', which the SDC limit above does not
# lower. They are held to the tightest one in their Liberty less 5% (run 25: 0.603 ns at sign-off on two
# write-data pins against 0.595).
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
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(STAGE_REPORT) -verbose 1

set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 3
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
