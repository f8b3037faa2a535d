# One mode's constraints, written back as the timer read them, and its timing on the flow's parasitics

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# A name in the SDC that matches nothing fails the view
utl::teeStringBegin
read_sdc $::env(VIEWS_MODE_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $line]} {
    error "SDC: $line"
  }
}
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)
puts "Clocks: [lmap clock [all_clocks] {get_name $clock}]"

# Reference for the read-back of the written file
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
