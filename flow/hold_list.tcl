# Endpoints near their hold or setup limit

# Each corner and mode is timed in a separate OpenROAD process with only its corner's views, as at sign-off
source flow/settings.tcl
set corner $::env(LIST_CORNER)
source flow/corner_views.tcl

# Sign-off scales the extracted capacitance by 0.88 at the fast corner and 1.12 at the slow one
source flow/extract_wires.tcl
extract_wires [dict get {fast 0.88 slow 1.12} $corner]
write_spef $::env(LIST_FILE).spef
read_spef $::env(LIST_FILE).spef
file delete $::env(LIST_FILE).spef

set check $::env(LIST_CHECK)
set limit $::env(LIST_SLACK)
set lines {}
foreach path_end [find_timing_paths -path_delay [dict get {hold min setup max} $check] -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  if {[$endpoint is_top_level_port]} {
    continue
  }
  lappend lines [format "%s %.4f" [get_full_name $endpoint] [get_property $path_end slack]]
}
set stream [open $::env(LIST_FILE) w]
puts -nonewline $stream [join [lsort -unique $lines] "\n"]
close $stream
puts "List: [llength $lines] endpoints within $limit ns of the $check limit in $mode at the $corner corner"
