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

# ---------------------------------------------------------------------------
# Read registers of the wide memories
# ---------------------------------------------------------------------------
# The read-data register of each 256x128 wrapper is fenced into a strip along
# its memory's pin edge, so that the read bus stays in the channel that the
# pins face. The placer otherwise pulls the registers across the memory
# towards the logic they drive, and away from the narrow east channel.
set block [ord::get_db_block]
set strip [dbu $memory_read_strip]
set halo  [dbu $macro_halo]
set core  [$block getCoreArea]
set fenced 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set wrapper [regsub {[./]u_macro$} [plain_name $macro] {}]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set right [expr {[$box xMin] - $halo}]
    set left  [expr {$right - $strip}]
  } else {
    set left  [expr {[$box xMax] + $halo}]
    set right [expr {min($left + $strip, [$core xMax])}]
  }
  set top [expr {min([$box yMax], [$core yMax])}]

  set region [odb::dbRegion_create $block "${wrapper}_read"]
  odb::dbBox_create $region $left [$box yMin] $right $top
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "${wrapper}_read"]
  set prefix "${wrapper}.read_word\["
  set count 0
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [plain_name $inst]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "place: no read register found for $wrapper"
  }
  puts [format "place: %d read registers of %s in x = %.3f to %.3f um" \
          $count $wrapper [um $left] [um $right]]
  incr fenced
}
if {$fenced != 4} {
  error "place: $fenced wide memories found"
}

# Slice registers stay fixed through this placement, so that the lanes and
# the tap line form around them.
global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/8_place.odb
