# ===========================================================================
# place.tcl    Timing-driven global placement around the fixed slices
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/7_slices.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_thread_count $threads
set_dont_use $dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max

# Slice registers stay fixed through this placement, so that the lanes and
# the tap line form around them.
global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/8_place.odb
