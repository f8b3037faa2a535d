# Mode constraints and wire RC

# A name in the SDC that matches nothing stops the stage
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $line]} {
    error "SDC: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Unclocked registers, unconstrained endpoints, loops and stray generated clocks also stop the stage. The
# forwarded clocks' ports are clock sources, so they are left out of the check.
proc check_constraints {stage} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set count 0
  foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 1] {
    set objects [lmap object [lrange $problem 1 end] {expr {$object in $sources ? [continue] : $object}}]
    if {[llength $objects]} {
      puts "$stage: [lindex $problem 0] [lrange $objects 0 9]"
      incr count [llength $objects]
    }
  }
  if {$count} {
    error "$stage: $count objects are unclocked, unconstrained or in loops"
  }
}
