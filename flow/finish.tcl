# ===========================================================================
# finish.tcl    Final database, DEF, netlist, parasitics and reports
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

open_stage $build_dir/13_fill.odb $timing_corners 1
write_layout 14_final

check_placement
set antennas [check_antennas -report_file $build_dir/14_final_antenna.rpt]
puts "finish: $antennas antenna violations"

extract_stage 14_final
report_stage 14_final
report_design_area
