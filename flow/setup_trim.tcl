# Setup trim on the extracted wires

# The setup stages judge the nets that they reroute by estimate, and an endpoint behind a string of hold cells can
# come out short of setup once those nets are extracted. On the worst path to each such endpoint, the hold cell
# with the most hold slack through it becomes a plain buffer, up to three cells an endpoint, until the endpoint
# keeps trim_floor of setup. The hold that a swap gives up at other endpoints is mended at those endpoints' own
# pins by the next stage, whose lists are timed on this stage's wires in every mode and at the corners of the
# repairs.
set trim_floor 0.1
set trim_cells 3
set trimmed 0
set trim_left 0

set trim_endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $trim_floor] {get_property $path_end endpoint}]
foreach endpoint $trim_endpoints {
  set name [get_full_name $endpoint]
  for {set step 0} {$step < $trim_cells} {incr step} {
    set path_end [lindex [find_timing_paths -path_delay max -to $endpoint -sort_by_slack] 0]
    set slack [get_property $path_end slack]
    if {$slack >= $trim_floor} {
      break
    }
    # The path's points are read before anything else is timed, which overwrites them
    set candidates {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      foreach cell [get_cells -of_objects $pin] {
        if {[regexp $::hold_cell_name [get_full_name $cell]] && ![catch {get_property $cell ref_name} master]
            && [string match sg13g2_dlygate4sd* $master]} {
          lappend candidates $cell $pin
        }
      }
    }
    set best ""
    set best_hold -1e9
    foreach {cell pin} $candidates {
      set hold [get_property $pin slack_min]
      if {$hold > $best_hold} {
        set best $cell
        set best_hold $hold
      }
    }
    if {$best eq ""} {
      break
    }
    puts [format "Trim: %s (%s) to sg13g2_buf_1 for setup at %s, %.3f ns; hold through it %.3f ns" \
      [get_full_name $best] [get_property $best ref_name] $name $slack $best_hold]
    replace_cell $best sg13g2_buf_1
    incr trimmed
    # Timing is brought up to date before a path is read again, or reading it can crash this OpenROAD build
    report_tns
  }
  set slack [pin_setup_slack $endpoint]
  if {$slack < $trim_floor} {
    puts [format "Trim: %s keeps %.3f ns of setup" $name $slack]
    incr trim_left
  }
}
puts "Trim: $trimmed hold cells swapped for buffers at [llength $trim_endpoints] endpoints short of setup,\
  $trim_left left short"
