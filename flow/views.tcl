# ===========================================================================
# views.tcl    Hand-off views of the routed block at one corner
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output. The constraints (SDC) are a copy of the mode file
# without port drivers, whose delay the model would add to every arc.
set corner $::env(VIEW_CORNER)
set stage  15_eco
file mkdir $handoff_dir

open_stage $build_dir/$stage.odb [list $corner] 1
extract_parasitics -ext_model_file $rc_rules
write_spef $handoff_dir/dsic_$corner.spef
read_spef $handoff_dir/dsic_$corner.spef

write_timing_model -library_name dsic_$corner -cell_name dsic $handoff_dir/dsic_$corner.lib
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# The abstract, netlist and constraints do not depend on the corner
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef $handoff_dir/dsic.lef
  write_verilog -remove_cells [list $tap_master {*}$filler_cells] $handoff_dir/dsic.v
  # The mode file itself, with its port drivers, for timing at the top
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $handoff_dir/dsic.sdc
}
