# Repair on the routed wires at one corner: slew, capacitance and setup at the slow corner, hold at the fast one

# Detailed routing runs some long nets well past their global-route estimate: weak gates then drive 150 to
# 270 fF and miss setup by up to 0.85 ns, a few nets pass the slew and capacitance limits, and a scan path
# lost 0.19 ns of hold. The cells are mended on extracted wires, and only the nets they touch are routed again.
source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corner $::env(ECO_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

read_spef $::env(ROUTE_SPEF)
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

# Every cell's place and master, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The extracted wires are nominal and sign-off takes 1.12 times their capacitance at the slow corner, so the
# margins cover that step
set_false_path -hold -to [get_ports {out0_data* out0_valid out1_data* out1_valid}]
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
if {$corner eq "fast"} {
  repair repair_timing -hold -hold_margin 0.05
} else {
  repair repair_design -slew_margin 15 -cap_margin 15
  repair repair_timing -setup -setup_margin 0.15 -repair_tns 100
}

# repair_design rebuffers by its own estimate of the wires, which passes a few of the nets that the extraction
# fails. Each such net gets a strong buffer beside its driver, which then drives only that buffer.
set violations [file join [file dirname $::env(STAGE_DB)] reports [file rootname [file tail $::env(STAGE_DB)]]_violations.rpt]
report_check_types -max_slew -max_capacitance -violators > $violations
set drivers {}
set stream [open $violations]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] && ![string match u_pad_* $pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {[llength $net]} {
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
        foreach iterm [$db_net getITerms] {
          if {[$iterm isOutputSignal] && ![string match u_pad_* [[$iterm getInst] getName]]} {
            dict set drivers [$db_net getName] $iterm
          }
        }
      }
    }
  }
}
close $stream
set db [ord::get_db]
set strong 0
dict for {name driver} $drivers {
  set net [$driver getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${corner}_eco_driver_$strong]
  set output [odb::dbNet_create $block ${corner}_eco_driver_${strong}_out]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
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
report_tns
report_check_types -max_slew -max_capacitance -violators
