# ===========================================================================
# endpoints.tcl    Setup endpoints of clk_core with their start points
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

# Stage database, parasitics source and the report, from the environment
set stage_odb  $::env(ENDPOINT_ODB)
set tree_built $::env(ENDPOINT_TREE)
set report     $::env(ENDPOINT_REPORT)
set slack_max  [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 150}]

open_stage $stage_odb {ss} $tree_built
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
  read_spef $::env(ENDPOINT_SPEF)
} else {
  estimate_parasitics -placement
}

# One line an endpoint: slack, endpoint, start point, logic depth
set paths [find_timing_paths -path_delay max -group_path_count 100000 \
             -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set out [open $report w]
puts $out "slack_ps\tendpoint\tstartpoint\tdepth\tclock"
foreach path $paths {
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set depth [llength [get_property $path points]]
  set clock [get_name [get_property $path endpoint_clock]]
  puts $out [format "%.1f\t%s\t%s\t%d\t%s" $slack $end $start $depth $clock]
}
close $out
puts "endpoints: [llength $paths] paths within $slack_max ps written to $report"
